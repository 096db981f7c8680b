Run table
=========

Each row is one run of the flow on a committed state. Timing is in func
mode at SS with the constraints' derates, with ideal clocks up to placement
and propagated clocks after the tree. Hold is the worst at FF.

=====  ========  ================  =========  =========  ======  ========  =====  ===================
run    commit    stage reached     WNS (ps)   TNS (ps)   hold    overflow  DRC    area (um2)
=====  ========  ================  =========  =========  ======  ========  =====  ===================
r01    9d4ee50   synthesis         n/a        n/a        n/a     n/a       n/a    27,220 (with macros)
r02    0f84d70   detailed place    -0.2       -0.2       n/a     n/a       n/a    29,232 (cells 16,873)
r03    32 bins   global route      -80.3      -8,381     +6.3    0         n/a    32,167 (cells 19,808)
r04    fd5cc55   GDS, sign-off     -33.2      -268.0     -7.8    0         0      31,548 (cells 19,189)
r06    0f89cc7   GDS, sign-off     -7.5       -7.5       -17.1   0         0      31,501 (cells 19,142)
r07    3778a0b   GDS after ECO     -0.8       -0.8       -0.9    0         0      31,704 (cells 19,345)
r08    d6432a7   GDS after ECO     +7.8       0          +1.9    0         0      31,763 (cells 19,404)
r09    50c81c1   GDS after ECO     +6.7       0          +2.2    0         0      31,813 (cells 19,454)
r10    c9a65cf   GDS after ECO     +5.3       0          +2.6    0         0      31,779 (cells 19,420)
r11    20841e9   GDS, hash ECO     +5.3       0          +2.6    n/a       0      31,788 (cells 19,429)
r12    4ae818e   both GDS, clean   +5.3       0          +2.6    0         0      31,779 (cells 19,420)
r13    b7bb5e5   make signoff      +5.3       0          +2.6    0         0      31,779 (cells 19,420)
r14    dce9cb9   GDS after ECO     +9.1       0          +6.0    0         0      32,265 (cells 19,906)
r15    a98e707   GDS, sign-off     +8.2       0          +6.9    0         0      32,265 (cells 19,906)
r16    05a0fea   threshold swaps   +9.5       0          +6.1    0         0      32,258 (cells 19,899)
r17    875324b   GDS, sign-off     +7.5       0          +5.4    0         0      32,259 (cells 19,900)
=====  ========  ================  =========  =========  ======  ========  =====  ===================

Records: *First synthesis at full size* (r01), *Placement at NUM_BINS = 16*
(r02), *Clock tree and global route, first attempt* (r03), *First routed
layout* (r04), *Repair margins and registers kept apart* (r06), *Registers
kept whole, ECO routed again* (r07), *Test-mode repair and threshold swaps
after the ECO* (r08), *Closing run: scan enable timed, clock-slew limit,
hold by threshold swaps* (r09), *Closing run: release constraints and the
macro-enable check* (r10), *Release 1.0 rebuilt: mirroring made
repeatable* (the flow's clock tree stage, on r10), *Clock root of release
1.0* (r10), *Release 1.1: the hash-shift ECO on the r10 layout* (r11), *Release 1.1
signed off from a clean checkout* (r12), *Release 1.1: make signoff as one
command* (r13), *Release 1.2: clock entry, gates, leaves and spares* (r14),
*Release 1.2: the clock pin ECO* (r15), *First layout of the RTL mends after
release 1.2* (r16), *Mended RTL: leaf splits, hold swaps and sign-off*
(r17). Run r04
gives the RTL's commit; its flow is that of commit ea0e5be, and its timing
is that of the whole sign-off run on the routed database.
Run r03 started from a placed database of the 32-bin RTL, not a commit.
Run r05 was two attempts with the flow of r06 on the synthesis of r04,
stopped at placement and at global route; record r06 gives their findings.
Run r06's GDS holds the routed database, because its ECO was rejected, and
its timing is the flow's own after detailed routing. Run r07's timing is
the flow's own after its ECO. Run r08 was built by ``make signoff`` from a
clean checkout, and its timing is that of the whole sign-off run on its GDS
(``full``), which equals the flow's own after ``eco_vt``. Run r09 was
built by ``make gds`` and ``make signoff`` in a fresh clone with an empty
build folder, and its timing is that of its whole sign-off run, which
equals the flow's own after ``eco_vt``. Run r10 was built the same way
from the flow of commit c9a65cf and signed off on commit 5e04dcd, which
changes only the testbench and documents. Run r11 is the functional ECO
of release 1.1, made by ``make eco-gds`` on r10's own database, which a
clean build of the fixed flow reproduces exactly. Its timing is that of its
whole sign-off run, and no global route of the whole block ran. Run r12
is ``make signoff`` at commit 4ae818e in a fresh clone. It rebuilt the
layouts of r10 and r11 exactly, and its row gives release 1.0's whole run.
Run r13 is ``make signoff`` at commit b7bb5e5 in a fresh clone, with the
two whole runs one after the other, and its row gives release 1.0's whole
run as well. Run r14 is the first build of release 1.2, with the flow of
commit 8416041 up to detailed routing, the ECO stage of commit fc69c44 and
the threshold swaps of commit dce9cb9. Its row gives the flow's own timing
on the final layout; its whole sign-off run gave setup +9.1 ps and hold
+6.3 ps and failed on one clock pin. Run r15 is r14's build with the
``eco_clock`` stage of commit a98e707, which moved that register and
routed the block again; its row gives its whole sign-off run (SIGNOFF
PASS), whose setup equals the flow's and whose hold at FF is 2.7 ps better
than the flow's +4.2 ps. Run r16 is the first
layout of release 1.3's RTL (commit 05a0fea) up to the threshold swaps, on
12 threads, and its row gives the flow's own timing there. Run r17 is
r16's build with the clock-pin ECO and hold stage of commit 875324b; its
row gives its whole sign-off run (SIGNOFF PASS), whose setup and hold equal
the flow's.

``signoff.csv`` holds the main figures of the last ``signoff run --record``
of each configuration, which writes them; the record check compares each
later run of that configuration with them. The rows of ``fafe_csp`` come
from the whole run on the GDS of r17 inside ``make signoff`` (``full``),
those of ``fafe_csp_eco`` from the whole run of r11 (``eco_full``), whose
configuration is no longer in the repository.
