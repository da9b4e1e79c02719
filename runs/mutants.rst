Control-logic mutants
=====================

``make mutants`` (``signoff --only mutants,coverage``) catches 28 of the 30 mutants drawn over all
modules (bar 26) and 12 of the 20 drawn in control logic (bar 14), on commit 6e36e9c as on e33e02a.
The bench gained two checks from the interface document in this round: a STATUS read right after a
settings write must show SETTINGS_PENDING, and the counters must read their new value 32
``fabric_clk`` cycles after each event. Neither catches a survivor. Each survivor was also run
against six of the bench's runs with two more seeds and random start values (120 runs), and none
failed.

Every control survivor was traced to what it changes, and none changes an output port under the
documented resets and inputs:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 91
     - estimator ``control_operand`` not reset
     - a stale operand only reaches registers that are written again before the estimate is done
   * - 94
     - bit 3 of the reciprocal square root's count inverted in the divide step
     - the count still reaches 0 after the same number of steps, and only the idle count differs,
       which the idle state reloads
   * - 95
     - settings link ``running`` not reset
     - the settings resend after a fabric reset starts one fabric cycle earlier, and the interface
       gives that latency no exact figure
   * - 96
     - ``result_dest[4]`` stuck at 1 in the tap write
     - the only result address with bit 4 low that reaches that branch is odd, so it writes the
       imaginary part, which the mutant leaves alone
   * - 98
     - ``step_cycle[4]`` inverted
     - the count passes 15 in the same cycle as before
   * - 105
     - trellis ``busy`` stuck at 1 on its start
     - it only holds the trellis clock gate open; launch and done are held by the step count
   * - 108
     - ``control_rows`` valid bit stuck for the multiply-accumulate sum
     - the sum takes junk while idle, but every chain starts with a load and each result is read in
       the cycle it is written
   * - 109
     - traceback ``accept && m_axis_tlast`` stuck
     - it only feeds the clock enable, which the scheduler already holds open from start to done

The analysis that would set such mutants aside as proved equivalent did not finish on the whole
design, so they count as survivors. The bench cannot reach them from the ports, and the design is
not changed to remove them. The miss stands in ``signoff/pending``.

A second draw (``--seed 2``) gave 25 of 30 over all modules and 20 of 21 in control logic. Its one
reachable survivor is the low clamp of G's imaginary part in the estimator: a case that saturates
it exists, but no case found so far has decisions that depend on the clamp value. The search for
one was too slow and was stopped.

The four-state check (``make xcheck``, ``tests/xcheck/``) simulates the RTL in Icarus Verilog from
unknown register values: no control output is unknown after both resets, and it failed once on a
copy of the decision buffer with its count reset removed (``m_axis_tvalid is x``).
