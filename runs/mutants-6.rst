Run mutants-6: proofs for the older survivors
=============================================

Four survivors of the sign-off draws had been argued unobservable in the testbench note (section Mutants). We judged each argument against the RTL and proved what could be proved with the equivalence checker and the formal tool. The mutated sources are made by ``scripts/mutate.py`` from the frozen RTL, and ``make mutant-proofs`` runs the proofs.

Command, on two cores of a shared machine:

::

   make mutant-proofs MUTANT_RUN_ON="taskset -c 5-6" MUTANT_THREADS=2 -j 2

Both jobs of the slab proof passed, in 2 s and 3 s (their lines are quoted in the tools README). The other lines of the output:

::

   push_ranks (formal): DONE (PASS, rc=0), 2 s
   stack_walk_order (formal): DONE (PASS, rc=0), 155 s
   mutant proofs: 3 of 3 proved

On one core (``MUTANT_RUN_ON="taskset -c 6" MUTANT_THREADS=1 -j 1``, commit 4deb670) the goal passed again in 273 s, the stack proof taking 262 s.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Argument
     - Outcome
   * - ``rtu_short_stack.sv:102`` (top, draw 23)
     - Holds
     - Proved equal to the design at the stack, given two conditions on pushes. One is proved on the child sort, the other (a push never goes to a level that holds a valid entry of its slot) rests on the walk and is not proved.
   * - ``rtu_short_stack.sv:255`` (top, draw 27)
     - Holds, given node returns that repeat for an index, subtrees of at most 16 levels and a bound that never rises
     - Not proved. It needs the walk of a whole tile with the cache behind it.
   * - ``rtu_node_port.sv:80`` (top, control draw 107)
     - Holds (the index changes only while its valid is low)
     - Stays listed with its reason.
   * - ``rtu_slab.sv:30`` (tile, control draw 97)
     - Wrong in part
     - The slab's valid is proved the same. The payload differs after a reset that meets a node in the slab, and reaches ``node_req_index`` while ``node_req_valid`` is low, so the survivor joins the node port's case.

The slab proof first ran on the slab's whole output. The checker found a difference on ``out_base`` in 34 s, after a reset with nodes in flight, while ``out_valid`` stayed equal in both. With the payload compared only while ``out_valid`` is high, it found no relation between the registers in 1,123 s and ended without an answer. The proof in the goal compares the valid alone and takes 5 s. With every reset held for 3 cycles the checker finds a difference, and with 4 it proves the claim, against the 16 that the interface specification gives.

A formal miter of the two whole slabs side by side, with the payload compared while the valid is high and the stage registers tied to their valid bits, was tried as well. Its base case passed, but k-induction had not finished after 13 minutes and property-directed reachability had no answer after 15, so both were stopped and the harness was not kept. The multipliers of the axis units, duplicated in the two copies, are the likely cause.

The goal was run once on the observable mutants of ``tests/cases/mutants_observable`` (the valid pipeline reset to ones, and a push that writes one entry too many). Both proofs failed, the first with a difference on ``out_valid`` in 2 s and the second with a failed assertion at step 2 in 39 s, and make exited with 2.

Not run: the sign-off mutant check, which was started and stopped after its design check, since neither the bench nor the RTL changed.
