Sixth routed run: make signoff on an empty build, on a new machine
===================================================================

This run repeats the fifth (``runs/closure_fifth_run.rst``), whose machine was shut down while the
top was in detailed route. It builds both levels from committed files with ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone whose ``build/`` is an empty folder, on a new machine of
the same kind (15 cores, 47 GB). No flow setting changed against the fifth run.

Command and commits
-------------------

::

    git clone <repository> repo && cd repo && ln -s <empty folder> build
    make signoff SIGNOFF_FLAGS=--record

Started at commit f87d697 on an empty build (03:45 UTC). The checkout was fast-forwarded to 758728b
(five minutes in) and to later commits that change only documents, ``signoff/pending`` and
``runs/signoff.csv``; the Makefile, the flow and the sources are those of f87d697 throughout. Both
levels run on 8 threads. Continuous integration (``.ci/run`` in a fresh clone with an empty HOME) ran
beside it at 758728b and passed in 16 min 40 s.
