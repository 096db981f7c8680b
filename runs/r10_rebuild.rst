Release 1.0 rebuilt: mirroring made repeatable
==============================================

A clean ``make signoff`` at the release commit repeated synthesis,
placement and the clock trees of run r10 by their figures (130,944 cells,
-11.2 ps at SS after the trees), but not the layout. From the global route
on it differed: -7.8 ps against -6.5 ps at SS after global routing, 132,961
cells against 133,061 after the ECO, and at sign-off +10.7 ps of setup at
SS against +5.3 ps and 52.5 ps of clock-pin slew at TT against 59.4 ps. The
ECO of release 1.1 must patch the layout that was handed off, and no
routed database is committed, so ``make`` has to rebuild r10 exactly.

Comparing databases
-------------------

Two ``.odb`` files of the same design differ byte for byte from run to run,
so they cannot be compared with ``cmp``. ``scripts/db_digest.tcl`` writes
a database's DEF, which holds cells, places, orientations, nets and wires,
and its global-route guides, and prints a digest of each. ``make digest``
gives one line per stage database of a build.

The step that varies
--------------------

The global route stage was run twice from r10's own ``cts.odb``, once as
usual and once with address-space randomisation off (``setarch -R``), on 8
threads each. Both gave r10's ``global_route.odb`` exactly (same DEF and
guide digests) and the same reports, so the stage repeats from a given
clock tree.

A clean build from the release commit (build c1) then repeated r10's
reports up to placement, and its clock tree log differed from r10's in two
lines only, the mirroring and the hold TNS at FF measured after it:

::

    r10:  [INFO DPL-0020] Mirrored 51565 instances
    c1:   [INFO DPL-0020] Mirrored 51563 instances

``optimize_mirroring`` ran at the end of the clock tree session, after the
tree was built and repaired. The two databases differ in the orientation of
two flops, ``res_data[209]`` (S in r10, FS in c1) and
``u_resume.slot_lane[149]`` (FN in r10, N in c1), and in nothing else. Both
flips leave the wire length unchanged (834,529.3 um in both), so either
choice is a tie. Run on r10's ``cts.odb`` read afresh, the same command
gave one result in nine trials, on one thread and on eight, with and
without address-space randomisation. The variation therefore comes from the
state of the session that built the tree, not from the data.

The fix
-------

- The clock tree stage now ends at ``cts_legal.odb``. A second session,
  ``flow/lib/cts_mirror.tcl``, reads it afresh, mirrors and writes
  ``cts.odb``. Two clean builds with this flow (c2 and c3) mirrored 51,563
  cells each and gave equal ``cts.odb`` and ``global_route.odb`` digests.
- The session-dependent choice of r10 cannot be recovered by rerunning.
  The two tie flips are set as r10 has them (``cts(release_orientations)``),
  in place on their own sites, so that the build reproduces the layout
  that was handed off.

Two clean builds
----------------

Build c4 ran ``make gds`` with the fixed flow on 8 threads in a fresh clone,
with an empty build folder and an empty ``HOME``. Two fixes of the new
mirroring step were needed on the way (the settings line that the stage
hash reads, and the flip that kept the cell's origin), so ``make gds`` ran
three times in that clone. Each run took the stages before the clock trees
from the first by their content hashes. Its detailed routing stage was
held twice, for about an hour in all, while an ECO session needed the
memory, so its time (6,056 s) is not a run time.

``make digest`` on c4 and on r10's build folder give the same line for
every stage database:

::

    DIGEST cts cells 139079 nets 132191 def 241bc020455585c2d01334f87e94b294 guides d41d8cd98f00b204e9800998ecf8427e
    DIGEST global_route cells 140299 nets 133411 def 5e77c0cbb2b693cebbc28867421967fa guides 697fd38e77bf4cf811827668ceec3f38
    DIGEST final cells 1243314 nets 134308 def 69042991636e99450a73a962932b4dc0 guides 45ecebc37602238573eac242e5736260

``final.v`` is the same file, ``eco.spef`` differs only in its date line,
and KLayout's layout comparison finds the two GDS files equal (their
headers hold the time of writing). Of the 63 stage reports, all from
global routing on are the same files. The clock tree reports, now written
by the mirroring session, read the same database differently in one figure
(setup at FF 181.8 ps against 186.5 ps), because that session estimates
the parasitics afresh.

============  ===================================  ===================================
stage         r10 (flow of c9a65cf)                c4 (fixed flow)
============  ===================================  ===================================
scan          768f3c42                             768f3c42
floorplan     497f68ee                             497f68ee
pdn           3e20df8d                             3e20df8d
global_place  84fd8e9f                             84fd8e9f
place         c17caf20                             c17caf20
cts           241bc020                             241bc020
global_route  5e77c0cb / 697fd38e                  5e77c0cb / 697fd38e
route         679c82b7 / 697fd38e                  679c82b7 / 697fd38e
eco           7a8cad74 / 45ecebc3                  7a8cad74 / 45ecebc3
eco_vt        09346b20 / 45ecebc3                  09346b20 / 45ecebc3
final         69042991 / 45ecebc3                  69042991 / 45ecebc3
============  ===================================  ===================================

The first eight hex digits of the DEF digest, and of the guide digest from
global routing on. The digest was seen to tell builds apart: c1's
``cts.odb`` reads ``d31e90d2`` against r10's ``241bc020``.

What was not done
-----------------

- The review's own rebuild was not repeated, and its global route figures
  (-7.8 ps at SS) match neither r10 nor c2 (-7.3 ps). It may have taken a
  third choice of the ties.
- Only the two flops that differed between r10 and the builds of this
  record are pinned. The mirroring read afresh made the same choices in
  c2, c3 and c4. Another tool version may not, which ``make digest`` would
  show.
- The in-session mirroring that r10 ran was not made to repeat. The fixed
  flow gives r10's layout through the two pinned flips, not through the
  same session.
