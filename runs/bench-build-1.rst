Run bench-build-1: why CI took 37 minutes, and the bench change that takes it to 13
====================================================================================

CI's clean-clone trial on commit 21f7555 took 2,203 s against the 20-minute aim (``runs/release-1.1.rst``). This run finds where the time went and records the trial after the fix, on commit 049cdde.

Cause
-----

Read from the sign-off's own build folders of that trial (``build/signoff/ci-rtu_tile`` and ``ci-rtu_top``): each of the two bench goals builds the bench three times, once each for the bench, coverage and mutant checks, and each build compiles the simulator's C++ output with four jobs at ``-O1``. The bench's build of the tile level started at 18:43:14 and its objects were done at 18:56:17, 13 minutes; its eleven runs then took 40 s. The mutant check's build, with the mutated netlist, ended at 19:10, and its 102 mutants ran in 3 minutes.

The simulator's output was 36.7 MB of C++ in 76 files, and one file of them, the bench module's, was 12.4 MB: a single coroutine of 159,000 lines, since the bench ran all eleven runs from one ``case`` in one initial block, and the simulator builds every task that a process calls into that process's function, once for each call site (``fail`` 942 times, the register access task 780 times). The compiler cannot split a coroutine, so that one function was compiled by one job. Compiled alone with the sign-off's options, that file took 12 min 41 s.

Marking the tasks not to be inlined is no remedy: the simulator refuses a task that is not inlined as soon as it touches a variable of the module (IMPURE), and every task of the bench does.

Change (commit 049cdde)
-----------------------

- Each run is an initial block of its own, which waits for the common reset sequence to end and then, if the run is the one named by ``+test``, runs it and ends the simulation as before. An unknown run name still fails. Each run is then a process, and so a function, of its own.
- The exact run walks its seven steps from one call site in a loop, so that the task that walks a case set alone is built once, not five times.

Results
-------

The same verilation and compile, by hand in a scratch folder, with the sign-off's command lines:

.. code-block:: text

   bench C++                    largest file   compile, 4 jobs, -O1
   before                       12.4 MB        bench file alone 761 s (the whole build 13 min in CI)
   runs in initial blocks        5.4 MB        120 s, the whole build
   and one call site for exact   3.0 MB         52 s, the whole build

All eleven runs of both changed benches printed the same lines as the CI trial's logs of commit 21f7555 (a diff of every line but the simulator's own report lines): the same rays, node returns, leaf requests, cycles and verdicts, and the same ``SIGNOFF`` clock and reset lines. A run of an unknown name still ends with ``BENCH FAIL``.

The clean-clone CI trial on commit 049cdde, under ``.ci/run`` with an empty home, on 15 cores and alone on the machine:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 124 s
   PASS  bench        14 of 14 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 773 s
   6 passed, 0 failed
   rc=0 seconds=778

778 s against 2,203 s, under the 20-minute aim. The mutant checks kept their results: the same four survivors (23, 27, 97 and 107) and the same bench figures (4.0 node returns per cycle over 102 cycles of the peak window, 3.241 node tests per cycle).

Not run here: the gate-level simulations of the whole sign-off run, which use the same bench (release run release-1.2 runs them).
