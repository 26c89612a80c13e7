Hold buffers by cause
=====================

The first routed runs carried 7,745 hold buffers in the partition (commit 854cb4d, counted on its
final database) and 8,670 at the top (2db655f), 40% of the partition's cells. Repair padded with
``BUFx2``, the smallest buffer that the flow's bar on ``*xp*`` cells leaves, and nobody had sorted
the buffers by cause. ``flow/scripts/hold_census.tcl`` now follows each buffer that hold repair
inserted to its endpoint and back to its source, and counts it as a drop input, another input port,
a scan shift hop, an SRAM or block input or a register-to-register path, with the number that stand
within 10 um of the die edge.

Partition
---------

========================== =========== =========== ============ ============
cause                       854cb4d,    tree stage, tree stage,  second
                            routed      stock tree  delay cells, routed run
                            (BUFx2)     (BUFx2)     reorder      (global
                                                    (rc2)        route)
========================== =========== =========== ============ ============
drop input                  437         4,431       2,690        2,704
scan shift hop              4,189       3,191       569          534
register to register        2,287       980         306          333
ring SRAM input             717         720         169          201
other input port            115         77          38           39
total                       7,745       9,399       3,772        3,811
========================== =========== =========== ============ ============

The first column is from the tree with the source gates two levels ahead, which held the drop
inputs' registers early and so needed few drop buffers but put those registers 65 ps before the
mean. With the tree balanced, each drop input needs about 40 ps at FF from its port, and 40 ps
more for the top's view (below): two ``HB4xp67`` delay cells each, where ``BUFx2`` took three to
four. Scan shift hops fell from 3,191 to 534 once the chains visit one clock leaf after another
(``flow/scripts/scan_reorder.tcl``), since a hop inside a leaf sees no skew. The ring SRAMs' 50 ps
input hold takes one delay cell on most inputs, placed by repair at the register side of each
path: 8 of 201 stand within 10 um of the die edge.

Top
---

========================== =========== ============ ============
cause                       2db655f,    trial, old   second run,
                            routed      partition    tree stage
                                        views
========================== =========== ============ ============
drop input                  not sorted  4,851        8
scan shift hop              not sorted  546          542
register to register        not sorted  686          367
other input port            not sorted  54           51
total                       8,670       6,137        968
========================== =========== ============ ============

The trial on the old partition views put a delay cell in the edge strip in front of almost every
drop pin: the top's constraints count the drop inputs from the mean clock arrival at a register
that shares only the trunk with the partition's registers, so the derates of the H and of the
partition's tree (about 35 ps at FF) come on top of the partition's own budget. The partition's
flow constraints now ask 40 ps more hold of its drop inputs, and the partition pads them on the
registers' legs, inside. The top's second run then needed 8 drop buffers.

Repair at global route is on again at the top. On the second run it found 49 hold endpoints and
inserted 56 cells, and setup repair there ended at -2.3 ps on one framer header register.

The write-back loop's bank pins got no padding of their own in the top's census at the tree stage
(no buffer ends at a bank input); the loop is read term by term in the run record of the second
top run.
