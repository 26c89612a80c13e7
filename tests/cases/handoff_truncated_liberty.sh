#!/usr/bin/env bash
# The hand-off check must refuse a package whose partition Liberty view at SS is cut off half way
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
handoff=${1:-build/handoff}
view=dmc_capture/dmc_capture_slow.lib

if [ ! -f "$handoff/$view" ]; then
  echo "handoff case truncated_liberty: FAIL, $handoff/$view is missing, so there is nothing to cut"
  exit 1
fi
handoff=$(cd "$handoff" && pwd)
mkdir -p "${HANDOFF_CASES:-build/handoff-cases}"
copy=$(cd "${HANDOFF_CASES:-build/handoff-cases}" && pwd)/truncated_liberty

# The copy links every file of the package except that view, of which it keeps the first half.
rm -rf "$copy"
(cd "$handoff" && find . -path ./check -prune -o -type f ! -name check.log -print | sed 's|^\./||') |
while read -r file; do
  mkdir -p "$copy/$(dirname "$file")"
  ln -s "$handoff/$file" "$copy/$file"
done
rm "$copy/$view"
head -c $(($(stat -c %s "$handoff/$view") / 2)) "$handoff/$view" > "$copy/$view"

if scripts/handoff_check.sh "$copy" > "$copy.log" 2>&1; then
  echo "handoff case truncated_liberty: FAIL, the check passed a truncated $view"
  exit 1
fi
if ! grep -q "^FAIL $copy/$view: " "$copy/check.log"; then
  echo "handoff case truncated_liberty: FAIL, the check failed but did not name $view (see $copy.log)"
  exit 1
fi
echo "handoff case truncated_liberty: refused"
grep "^FAIL " "$copy/check.log"
tail -1 "$copy.log"
