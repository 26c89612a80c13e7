# DEF of a routed database for the hand-off, with its blockages and the partitions as placed blocks
read_db $::env(HANDOFF_ODB)
write_def $::env(HANDOFF_DEF)
