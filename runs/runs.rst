Run table
=========

Each row is one run of the flow on a committed state. Timing is in func
mode at SS with the constraints' derates and ideal clocks.

=====  ========  ================  =========  =========  ======  ========  =====  ===================
run    commit    stage reached     WNS (ps)   TNS (ps)   hold    overflow  DRC    area (um2)
=====  ========  ================  =========  =========  ======  ========  =====  ===================
r01    9d4ee50   synthesis         n/a        n/a        n/a     n/a       n/a    27,220 (with macros)
r02    0f84d70   detailed place    -0.2       -0.2       n/a     n/a       n/a    29,232 (cells 16,873)
r03    32 bins   global route      -80.3      -8,381     +6.3    0         n/a    32,167 (cells 19,808)
=====  ========  ================  =========  =========  ======  ========  =====  ===================

Records: *First synthesis at full size* (r01), *Placement at NUM_BINS = 16*
(r02), *Clock tree and global route, first attempt* (r03).
Run r03 started from a placed database of the 32-bin RTL, not a commit.
