Control-logic mutants
=====================

``make mutants`` (``signoff --only mutants,coverage -j 3``) draws 30 mutants over all modules and 20
in control logic. This round took the control figure from 12 to 13 of 20 against a bar of 14, so
the miss stays in ``signoff/pending``. The all-modules figure stays at 28 of 30 (bar 26), and the
runs still cover 99.3% of the lines and 99.3% of the branches.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
     - Mutants
     - Coverage
   * - before
     - a32d8aa
     - 28 of 30
     - 12 of 20
     - 723 s
     - 94 s
   * - after
     - 7bc4902
     - 28 of 30
     - 13 of 20
     - 624 s
     - 101 s

Settings resend after a fabric reset
------------------------------------

Mutant 95 removes the reset of ``running`` in the settings link's sender, so after a fabric reset
the resend starts one ``fabric_clk`` edge early. *Silverbell-EQ interface*, section *Fabric
reset*, now gives that latency. The resend starts at the second ``fabric_clk`` edge after the
release, and if the core held ENABLE = 0, ``s_axis_tready`` rises at the fourth ``core_clk`` edge
after that fabric edge. The run ``+test=fabric_reset_sweep`` checks it once at each of its fabric
periods (15, 5.3 and 41 ns). On a scratch copy of ``handshake_sender`` with that reset removed it
failed at each period::

   ERROR at core cycle 67 (501000): s_axis_tready is 1 at core edge 2 after the resend's fabric edge, expected to rise at edge 4
   ERROR at core cycle 43 (321000): s_axis_tready is 1 at core edge 3 after the resend's fabric edge, expected to rise at edge 4
   ERROR at core cycle 124 (928500): s_axis_tready rose after a fabric reset before the resend could start

Sign-off now lists 95 as caught by ``test=fabric_reset_sweep``. The eleven runs take 3.7 s of
simulation together, and the bench check with its build 38 s.

Clock gates
-----------

*Silverbell-EQ specification*, section *Clock gating*, now states when each gated clock runs: from
the cycle of its unit's start pulse up to the cycle of its done pulse, and in no other cycle. The
testbench cannot check this. The sign-off design check rejects any reference from the bench into
``dut`` (``bench/inside``), and the mutant runs simulate a flattened netlist in which
``u_gate_trellis`` is no longer an instance. A scratch copy of the bench with a monitor on the
three enables held the rule in all eleven runs on the RTL. Against mutant 105 it failed in every
run, because the trellis gate stays open from the first burst on::

   ERROR at core cycle 3095 (23211000): GATE 0 enable 1 start 0 active 0 done 0

That monitor is now the project's own check, ``make gates`` (``tests/gates``, bound to the
three gates from outside the bench, 87 s for the eleven runs at two threads), and runs in CI. It
fails on mutant 105 in every run (``192 violations at u_gate_trellis`` in the workload run), but
the sign-off mutant count does not include it, so 105 still counts as a survivor there.

Against mutant 109 the monitor passed, and every gate was enabled for the same number of cycles as
on the RTL in every run. The traceback's ``running`` falls when the last word is offered instead of
when it is taken, but the scheduler holds the enable from start to done on its own, so the mutant
changes nothing outside the traceback's ``busy``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 91
     - estimator ``control_operand`` not reset
     - the stale control word enters the pipeline only at the first start after a core reset, where
       it can write a sum or result of the set being estimated, which the estimate writes again, or
       start a reciprocal square root, which ends about 62 cycles later, long before the program's
       own first root at cycle 212
   * - 94
     - bit 3 of the reciprocal square root's count inverted in the divide step
     - the count still reaches 0 after the same number of steps, and only the idle count differs,
       which the idle state reloads
   * - 96
     - ``result_dest[4]`` stuck at 1 in the tap write
     - the only result address with bit 4 low that reaches that branch is odd, so it writes the
       imaginary part, which the mutant leaves alone
   * - 98
     - ``step_cycle[4]`` inverted
     - the count then reads 16, 1, 18, 3 and so on, and still reads 15 in the sixteenth cycle of each
       step, where it is compared
   * - 105
     - trellis ``busy`` stuck at 1 on its start
     - it only holds the trellis clock gate open after the first burst, which breaks the clock
       gating rule but shows at no port
   * - 108
     - ``control_rows`` valid bit stuck for the multiply-accumulate sum
     - the sum takes junk while idle, but every chain starts with a load and each result is read in
       the cycle it is written
   * - 109
     - traceback ``accept && m_axis_tlast`` stuck
     - it changes only ``busy``, whose every cycle the scheduler's own term already covers, so the
       gate enable is unchanged as well

Mutants 91, 94, 96, 98, 108 and 109 change no output under any documented input, and 105 changes
only the enable of a clock gate. The analysis that would set such mutants aside as proved
equivalent did not finish on the whole design, so they count as survivors. In the earlier round
each of them was also run against six of the bench's runs with two more seeds and random start
values (120 runs), and none failed. The design is not changed to remove them.

A second draw (``--seed 2``, earlier round) gave 25 of 30 over all modules and 20 of 21 in control
logic. Its one reachable survivor is the low clamp of G's imaginary part in the estimator: a case
that saturates it exists, but no case found so far has decisions that depend on the clamp value.
The search for one was too slow and was stopped. That draw was not repeated in this round.

The four-state check (``make xcheck``, ``tests/xcheck/``) simulates the RTL in Icarus Verilog from
unknown register values: no control output is unknown after both resets, and it failed once on a
copy of the decision buffer with its count reset removed (``m_axis_tvalid is x``).

Port traces
-----------

The survivors were then measured at the ports instead of reasoned about. A scratch copy of the
testbench wrote every output of ``silverbell_eq`` in every cycle of its clock, valid or not:
``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out`` once per
``core_clk`` cycle, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` once per ``fabric_clk``
cycle, each sampled late in the cycle after the bench had driven its inputs. The copy was built on
the mutated netlist of the sign-off run, so each mutant was switched on exactly as its repeat
command does, and each mutant's trace was compared line by line with the trace of the same run
with no mutant on. Mutant 0, which ``test=registers`` catches, served as a control. Its traces
differ in four of the eleven runs, and in ``test=resets`` the first difference is in
``m_axis_tdata`` at core cycle 3593. A core line gives the core and fabric cycle, then
``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out``::

   C 3593 1797 1 1aa8a3 1 0 00      no mutant
   C 3593 1797 1 1aa9e3 1 0 00      mutant 0

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Runs for each mutant
     - Traces that differ
   * - The eleven runs from an all-ones start, as sign-off runs them (614,859 samples)
     - 11
     - none
   * - The eleven runs with ``+seed=2`` to ``+seed=6``, from random starts
     - 55
     - none
   * - A core reset at every cycle from 0 to 3,299 after a burst's last beat, each followed by a
       discarded burst and a decoded one (12.4 million core cycles)
     - 3
     - none

The reset sweep was aimed at 91, whose stale control word depends on the cycle in which the reset
stops the estimator, and at 98, 105 and 109, which act in the trellis and the traceback. The
offsets cover the estimate, the trellis and the traceback of the burst before the reset.

No survivor changed any output in any cycle of any of these runs, so there was nothing for a new
check to hold, and the testbench is unchanged. The traces agree with the reasons in the table under
*Survivors*. Mutants 94, 96, 98 and 108 are equivalent in every state that the estimator's program
and the step counter reach. The stale word of 91 is written over by the program that it enters.
Mutants 105 and 109 reach only the trellis gate's enable and the traceback's ``busy``, and of these
only 105 breaks a documented rule, the gating rule of *Silverbell-EQ specification*, section *Clock
gating*, which ``make gates`` checks.

Fabric resets and settings writes were not swept further. None of the seven mutants is in the
fabric domain or the settings link, and the step count of the reciprocal square root (94) does not
depend on the noise floor. Of the two survivors of the all-modules draw, 12 changes no trace. Mutant
23 lets the status sender reload its held word in every cycle, so the fabric captures a newer
snapshot (STATUS reads ``00000003`` for ``00000001`` at ``fabric_clk`` cycle 14 of
``test=core_reset_sweep``). A shorter lag is allowed by *Silverbell-EQ interface*, section
*Registers*, which bounds only the longest.

Sign-off on the unchanged testbench still gives 28 of 30 over all modules and 13 of 20 in control
logic (mutants 675 s, coverage 98 s), and the control miss stays in ``signoff/pending``. The eleven
runs take 5.1 s of simulation together, and the bench check with its build 50 s. The traced runs
took 36 s for the eleven runs of nine netlist variants, 3.4 minutes for the seeds and 17 minutes
for the reset sweep, each at three simulations at a time.

Proof time
----------

The equivalence analysis was given more time to see whether it would replace any of the seven
control survivors. Run ``build/mutants4/run_10`` on commit 176d07c used a scratch configuration
that includes ``signoff/silverbell_eq.toml`` and adds ``patience = 10`` at its top level::

   signoff run build/mutants4/silverbell_eq.toml --only mutants -j 4 --out build/mutants4/run_10

It drew with the default seed (0) and took 436 s (7 min 16 s, 25.5 processor minutes). Every
verdict was the same as in the run without patience::

   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

Mutant 21 (the loaded flag's second synchronizer stage without reset) was again proved equivalent
and replaced by mutant 30, which ``test=registers`` catches. No control mutant was proved
equivalent, so none was redrawn there.

Patience could not change this, because it lengthens each tool's wall-clock time-out while every
proof runs under its own limit of processor time. The proof log of each survivor is empty, since
ABC was killed before it printed a line, and its command gives the limit::

   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof91.blif; strash; miter proof.aig; scleanup;
     &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The search for differences that no output uses ran under ``--cpu=24`` and was stopped inside
``pdr`` for every survivor. Both limits are the same with and without patience.

To find out whether time alone would decide the survivors, the logged proof command was repeated
by hand on the run's own ``proof.aig`` and ``proof.blif``, with the mutant switched on as the run
does it and the limit raised to 900 s. Signal correspondence alone takes about 70 s on this miter
(13,105 registers and 376,775 nodes after it), so at 20 s no proof had reached ``dprove``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Limit
     - Result
   * - 105
     - 900 s
     - not equivalent, output asserted in frame 1 after 70 s
   * - 23 (all modules)
     - 900 s
     - not equivalent, output asserted in frame 7 after 71 s
   * - 91, 96, 108, 109, 12 (all modules)
     - 900 s
     - undecided, no output failed in 7 frames, then killed at the limit
   * - 94, 98
     - 1,800 s
     - undecided, no output failed in 6 and 7 frames, then killed at the limit

The counterexample of 105 is the trellis clock gate's enable, which the proof compares because
the gate is an instance, and that of 23 is the status sender's held word. Both agree with the
reasons under *Survivors* and *Port traces*. Six control survivors (91, 94, 96, 98, 108 and 109)
stay undecided at 45 to 90 times the proof's own limit, and 105 is shown to change an observed
point. So more patience would not move the control figure, and the configuration is given no
``patience`` line. All seven stay survivors for the reasons in the table under *Survivors*, and
the miss stays in ``signoff/pending``. The proofs were not tried beyond 1,800 s.

The same patience run was repeated at 8f8960b with signoff 1.6d, to see whether the newer version
lifts the limit (``signoff run build/mutants6/silverbell_eq.toml --only mutants -j 3``,
579 s). It gave the same verdicts, 28 of 30 with one other proved equivalent and 13 of 20 in
control logic with none, and the same seven survivors. Its logged proof commands still carry
``prlimit --cpu=20`` (51 commands) and ``--cpu=24`` (11), so patience still does not reach them.

Settings link after the core reset change
-----------------------------------------

The core reset change at 6610e5e (``armed`` and its two flush flops in ``settings_link``, and
``load_enable`` in ``handshake_receiver``) changes the draw. ``make mutants SIGNOFF_CORES=3`` at
6610e5e gave 27 of 30 over all modules with one other proved equivalent (bar 26, passes) and 13 of
20 in control logic (bar 14, fails), with 99.35% of lines and 99.30% of branches covered, in 510 s.
The control draw and its seven survivors are unchanged.

Mutant 17 of the all-modules draw, ``flushed_1`` stuck at 1, survives the locked bench. It lets
``armed`` rise one edge early, before the request synchronizer has flushed, so a request raised
before the release is loaded: the fault that the change mends. The configuration unit bench
(``tb/unit/run_config_unit.sh``, seed 1) on a scratch copy of ``rtl/`` with that mutation gave
736,587 passed and 173 failed, the same failures as the RTL before the change (cases A and C of
``core_reset_write_test``); on 6610e5e it gives 777,341 passed and 0 failed. Sign-off counts the
locked bench only, so mutant 17 stays a survivor there. Mutant 26, ``load_enable`` stuck at 0, is
caught by the locked bench.
