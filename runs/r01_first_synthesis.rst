First synthesis at full size
============================

Commit 9d4ee50, ``make synth`` (Yosys, LVT only, flat), NUM_BINS = 32.

The first synthesis of the complete RTL came out at about twice the
planned size. From ``reports/synth_cells.txt``::

   cells 111196
   macros 12
   flops 26098
   clock_gates 234
   buffers_and_ties 7596
   logic_cells 103600

The flip-flops fall mostly in the wide datapath, not in the bins:

=========================  =======
unit                       flops
=========================  =======
``u_resume``               5,809
``u_gather``               5,343
``g_pair[*].u_pair``       4,981
``u_spill_link``           2,512
``u_allocator``            2,192
``g_pair[*].u_header``     1,616
``u_spill``                1,190
``u_suspend_in``           1,124
=========================  =======

The resume unit holds an 8-deep, 128-bit assembly queue per lane, because
its read credit loop is 8 cycles long, and each pair holds a 4-entry write
queue and an 8-entry read queue. These follow from the transport stages to
the far arm and were kept.

The sizing rule sets NUM_BINS within 16 to 48 to come nearest 50,000
cells. At 111,196 cells the nearest is 16, so the next runs use
NUM_BINS = 16. The specification's limits plan 100,000 cells and allow 1.5
times that, so the size check is met either way, but the requirements ask
for about 50,000. That difference stays open.
