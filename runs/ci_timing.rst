CI time
=======

CI runs ``.ci/run`` on every landing, and the aim is 20 minutes. The job
installs ``make`` and ``python3`` if they are missing, gives the tools an
empty home, and runs ``make ci``.

What CI runs
------------

``make ci`` runs the model's self-checks, then three jobs side by side
(``make -j3``), then three short checks one after another:

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Order
     - Target
     - Runs and fails on
   * - 1
     - ``model-test``
     - the reference model's self-checks
   * - 2
     - ``function``
     - the sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and
       ``coverage`` checks on the RTL
   * - 2
     - ``global-place``
     - synthesis, floorplan and global placement on 12 threads. The flow's
       hooks stop it on a constraint that reads with a warning (a name that
       matches nothing, for example), on an unconstrained endpoint or
       unclocked register, on a macro outside the core, off the grid or
       overlapping another, and on a supply grid that is not in one piece
       or misses a macro. After the scan stitching the stage connects the
       supplies of the cells that it added and stops on any supply pin that
       is not on its net.
   * - 2
     - ``check-bad-inputs``
     - the project's own checks (four-state simulation, scan shift,
       utilization, skew, SLVT share) on bad inputs, each of which must
       fail, and on good twins, which must pass
   * - 3
     - ``early``
     - ``signoff run --early`` on the globally placed database: lock,
       constraints, exceptions and taps in every mode and corner
   * - 3
     - ``floorplan-check``
     - the placed design and the flow settings against the floorplan and
       scan targets (outline, utilization, macro places and orientation,
       keep-outs, pin sides, routing layers, chains)
   * - 3
     - ``floorplan-check-bad``
     - the same check on ``tests/cases/floorplan/bad_settings.mk``, which
       it must reject

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - Before
     - After
   * - Commit
     - ``7751e5b``
     - ``a666c3f``
   * - Run
     - ``.ci/run`` as a rehearsal on a clean worktree with an empty home,
       beside a detailed routing run
     - CI's own job on a clean checkout
   * - ``make ci``
     - ``-j3``, function checks and bad inputs beside synthesis to global
       placement
     - the same
   * - Flow threads
     - 8
     - 12 (``8b95fc9``)
   * - Time
     - 32 min, 16 of them in synthesis
     - 751 s (12.5 min)

The ``ci`` target and ``.ci/run`` are the same at both commits. Between them
the flow's stages went from 8 threads to 12, and the machine was replaced
twice (runs r12 and r13). The rehearsal also shared the machine with a
detailed router. The 20-minute aim is met by the CI job's own figure.

Earlier CI runs, which ran the bad inputs after global placement and not
beside it (``-j2``), took about 37 minutes at ``b28c79f`` and 36 minutes at
``51c83e7``.

Where the time goes
-------------------

The job's 751 s were not divided by stage. The longest of the three side
jobs is synthesis to global placement, whose stage times on the same RTL
and machine are in the records of r13 and r15. Synthesis runs on one
thread and took 7.6 min in r13 and 5.5 min in r15, and floorplan and global
placement took 3 min in r13 on 12 threads. Of the function checks, the
mutants took 340 to 362 s and the bench 34 to 40 s in r06, on an earlier
machine and the RTL before the area reductions, so they end within
synthesis. The time of coverage, of the checks on bad inputs and of the
three checks after the placement is not recorded.

Later commits have changed the outline (``2955cc0``) but not what CI runs.
No CI time after ``a666c3f`` is recorded here.

CI at ``4259bd5``
-----------------

``.ci/run`` ran once more on a clean checkout of ``4259bd5``, which adds the
views check's small layouts and bad inputs to ``check-bad-inputs`` and the
intra loop stall check (``check-loop``) to the ``ci`` target. It ran with an
empty environment apart from ``PATH`` and the tool paths, and a new empty
``HOME``, beside the routed ECO of run r19, whose timing session used 12
threads for part of that time. It passed in 675 s (11.3 min).

CI at ``0c74201``
-----------------

``0c74201`` adds the swap ECO's test on gcd (``make eco-swap-test``, which
routes gcd first) and the scan order, port slack and wire estimate cases to
``check-bad-inputs``. ``.ci/run`` ran on a clean checkout with the same
empty environment, beside the tree stage and the global-route repair of run
r25 on 12 threads, so the machine's 15 cores were oversubscribed for the
whole job. It passed in 984 s (16.4 min), within the aim of 20 minutes.

CI at ``25a8c2a``
-----------------

The RTL with the standard's arithmetic lengthens the bench (``skip_edges``
from 31,383 to 254,079 cycles), and with it the mutants, and
``check-bad-inputs`` adds the supply check's two cases. ``.ci/run`` ran on
a clean checkout of ``25a8c2a``, with the same empty environment, beside the
global-route repair of run r26 on 8 threads. It passed in 1,088 s (18.1
min), within the aim of 20 minutes but with less room than before.

CI at ``80ed199``
-----------------

The standard's reconstruction interpolation adds frames to ``clipping`` and
``skip_edges``. ``.ci/run`` ran on a clean clone of ``80ed199`` with an
empty environment (``env -i`` with the tool paths), at ``nice`` 10, beside
placement and the clock tree of run r27 on 12 threads. It passed in 1,015 s
(16.9 min). The later ``back_to_back`` frame adds about 2 s to the bench.
