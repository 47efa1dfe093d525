Run r13: the whole flow from a clean checkout on a faster machine
=================================================================

Run r13 is the design of r11 and r12 (RTL ``f1f28a6``) built again from
nothing by ``make signoff SIGNOFF_RUN_FLAGS=--record``. The machine that held
r12's databases was replaced before r12's ECO had run, so every stage ran
again from the committed files, in a fresh worktree whose ``build`` folder
started empty. It differs from r12 only in thread counts: the flow's stages
ran on 12 threads in place of 8, and the detailed router on 14 in place of
10 (``8b95fc9``).

Stages and commits
------------------

``make signoff`` was started at ``8b95fc9``. It was stopped once while the
clock tree step had just begun, and started again at ``9fe4f67``, so that
the hand-off views would be written by the new recipe; that commit changed
no input of any stage. The stages up to placement were kept, and the tree
step ran from its start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time in r13
     - Time in r12
     - Figures
   * - Synthesis
     - 7.6 min
     - 13 min
     - 155,385 cells with the synthesis buffers, as in r12
   * - Floorplan and global placement
     - 3 min
     - 26 min with placement
     - 
   * - Placement (repair and legalization)
     - 12 min
     -
     -
   * - Clock tree, balancing and repair
     - 15 min
     - 25 min
     - skew 56.3 ps on placement estimates (427.4 to 483.7 ps), setup WNS
       -6.2 ps at SS, hold WNS -6.5 ps at FF, 12,610 hold buffers: the same
       as r12
   * - Global routing, repair and clock split
     - 35 min
     - 73 min
     - 1,201,709 um, no overflow; after the repair setup WNS -10.6 ps and
       hold WNS +9.4 ps at FF; after the split and the constraints read
       again setup WNS -31.2 ps and hold WNS -15.8 ps, as in r12

The same figures at every stage show that the flow repeats exactly from the
committed files. Most of the shorter times come from the machine: synthesis,
which ran on one thread in both runs, took 7.6 minutes in place of 13.

Detailed routing
----------------

The router ran on 14 threads with jemalloc (``LD_PRELOAD``) from 16:08 to
17:40, 1 h 31 min with its pin access, against 4 h 46 min for r12 on 10
threads with glibc's allocator on the machine before. Each pass left the
same count as in r12, down to none after the seventh:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - r13 time (CPU)
     - r12 time
   * - 0
     - 45,900
     - 21.5 min (4 h 26 min)
     - 79 min (11 h 25 min)
   * - 1
     - 5,340
     - 27.2 min (5 h 43 min)
     - 83 min
   * - 2
     - 3,452
     - 20.4 min (4 h 15 min)
     - 60 min
   * - 3
     - 57
     - 9.4 min
     - 26 min
   * - 4 to 6
     - 13, 13, 0
     - 5.8 min
     - under 5 min

.. code-block:: text

   [INFO DRT-0267] cpu time = 17:20:41, elapsed time = 01:24:25, memory = 4898.46 (MB), peak = 46182.00 (MB)
   Elapsed time: 1:31:10[h:]min:sec. CPU time: user 64591.97 sys 2257.43 (1222%). Peak memory: 47290372KB.

The router kept 12.2 of its 14 threads busy. Its memory swung between 3 and
46 GB within each pass (jemalloc hands freed pages back), with at most 4 GB
in swap, so the 48 GB machine held 14 threads. The first pass's CPU time fell
from 11 h 25 min to 4 h 26 min for the same work, so the new machine and
the allocator account for most of the gain, and the threads for the rest;
the two were not measured apart.
