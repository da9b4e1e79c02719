===========================
Silverbell-EQ specification
===========================

Silverbell-EQ is the 16QAM and 32QAM (EGPRS2-A) uplink equalizer of the baseband ASIC, hardened as
one flat block on IHP SG13G2 with a 133 MHz core clock. It takes two-branch baseband samples,
estimates the channel and the spatial noise of each burst, runs a 16-state reduced-state sequence
estimator over the burst and returns hard decisions with a reliability, newest symbol first. The
block has about 32,000 cells and eight 256-word SRAMs. Its arithmetic is bit-exact with the Python
reference model (``silverbell_model``), which decides any case that this text leaves open.

What is seen at the ports and registers is specified in *Silverbell-EQ interface*, and what the
chip team needs to place and connect the block is in *Silverbell-EQ integration notes*.


Throughput
==========

The block serves every carrier of a three-sector, eight-carrier site. A TDMA frame of 4.615 ms
holds eight timeslots, so 24 carriers deliver one burst every 4.615 ms / 192 = 24.04 µs on average.
At 7.5 ns that is 3,205 core cycles, the longest sustained burst interval the block may take. A
burst spans 156.25 symbol periods, so 156 or 157 samples arrive for each burst, and up to 160 are
accepted.

The trellis sets the rate. A step issues the 16 states to ``LANES`` lanes and cannot read the next
step's metrics before the last write-back of the current step, because every read subtracts the
current step's minimum metric. A step therefore takes ceil(16 / LANES) + 8 cycles.

.. list-table:: Trellis load at the carriers' average burst interval
   :header-rows: 1

   * - ``LANES``
     - Cycles per step
     - Trellis cycles for 156 symbols
     - Load against 3,205 cycles
   * - 2
     - 16
     - 2,496
     - 78%
   * - 3
     - 14
     - 2,184
     - 68%
   * - 4
     - 12
     - 1,872
     - 58%

Every other unit works on another burst while the trellis runs, so with back-to-back bursts the
interval between the last decisions of consecutive bursts stays close to the trellis time, about
2,500 cycles with two lanes. The testbench run ``+test=workload`` prints it as ``FIGURE
burst_cycles`` and the step as ``FIGURE symbol_cycles``. The goals are at most 3,205 cycles per
burst and at most 16 cycles per step, tightened to 14 or 12 if the first synthesis sets ``LANES``
to 3 or 4.

Estimator latency
-----------------

The time from a burst's TLAST beat to its trellis start is at most 650 core cycles with two lanes.
The bound follows from a stream that arrives at the carriers' average rate, one sample every
3,205 / 156.25 = 20.5 cycles, and that must never see ``s_axis_tready`` low.

Let burst n end at cycle 0 in input buffer A, and let the trellis start at cycle L. Burst n+1 fills
buffer B. The first beat of burst n+2 needs buffer A again and arrives 20.5 x 157 = 3,218 cycles
later when burst n+1 has 156 samples. Buffer A is free once the trellis of burst n has finished, at
cycle L + 16 x 157 = L + 2,512 for a burst of 157 samples. With L = 650 the buffer is released by
cycle 3,162, which leaves 56 cycles for the last write-back and the release. The trellis of burst
n-1 started at most 650 cycles after its own last sample, about 3,200 cycles earlier, so it has
finished by about cycle 0, well before burst n is estimated.

A serial estimator with one shared multiplier needs about 170 products, 35 buffer reads and two
reciprocal square roots of 62 iterations each, which fits the bound with room for pipelining. The
run ``+test=paced`` checks the bound at the ports.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 20 46 16

   * - Unit
     - Modules
     - Function
     - Storage
   * - Input buffer
     - ``input_buffer``, ``derotator``
     - Accepts the sample stream, captures TUSER and the settings on the first beat, counts symbol
       periods, removes the symbol rotation, and writes one 48-bit word per sample into the next
       input buffer. Keeps each buffer's burst length, drops short bursts and truncates long ones.
     - Two 256x48 SRAMs
   * - Burst estimator
     - ``burst_estimator``, ``rsqrt_serial``
     - Reads the training periods of a stored burst, estimates four taps per branch and the noise
       covariance, and writes the whitening factor, the whitened taps and the tap-0 energy into the
       parameter set of that buffer.
     - Two parameter sets
   * - Front end
     - ``front_end``
     - Forms the whitened sample z(k) = W r(k) one step ahead of the trellis with one shared
       multiplier.
     - z(k) register
   * - Transition lanes
     - ``transition_lane`` (``LANES`` copies)
     - Take one state per cycle, remove the interference of taps 1 to 3, combine both branches
       against tap 0, slice the nearest point of each subset and return four branch metrics.
     - Pipeline registers
   * - Add-compare-select and state bank
     - ``acs_state_bank``, ``trellis_control``
     - Running add-compare-select for each successor. Keeps each state's 18-bit metric and last
       three symbols, and produces each state's point, predecessor choice and margin.
     - 16 state registers
   * - Survivor store
     - ``survivor_store``
     - Stores one word per step in each of the three SRAMs of the bank being written.
     - Six 256x64 SRAMs
   * - Traceback
     - ``traceback``
     - Walks back from the best final state one step per cycle and sends the decisions.
     - Skid buffer
   * - Scheduler
     - ``burst_scheduler``
     - Tracks buffers, parameter sets and banks, starts the units in arrival order and drives the
       clock-gate enables.
     - Burst records
   * - Configuration
     - ``ahb_config``, ``settings_link``, ``status_link``, ``reset_sync``
     - AHB-Lite slave on the fabric clock, settings and status handshakes across the clocks, and
       the core reset synchronizer.
     - Fabric registers

A burst passes through three ping-pong stages, so three bursts are in flight. While burst n runs in
the trellis from input buffer A, burst n+1 is written into buffer B and estimated, and burst n-1 is
traced back from one survivor bank while the trellis writes the other. A parameter set belongs to
its input buffer (set 0 to A, set 1 to B), and a survivor bank follows its burst, not a unit.

The scheduler starts the estimator on a buffer once the burst's TLAST beat has been accepted, so a
truncated burst is estimated after its discarded tail. It starts the front end
and the trellis on an estimated buffer when the trellis is idle and a survivor bank is free, and the
traceback on a written bank when the traceback is idle. A buffer is freed when its trellis ends, and
a bank when the traceback has sent the packet's last word. Bursts are processed in arrival order.
Each burst carries its own record (length, training code, modulation, truncated flag, reliability
shift, noise floor and burst number) from the first beat to its last decision.


Arithmetic
==========

All arithmetic is two's complement fixed point. A right shift by s bits rounds half up: it adds
2^(s-1) before the arithmetic shift, so a tie rounds toward plus infinity for negative values too.
Saturation clamps to the range of the stated width. Sums and products are exact unless the table
lists a rounding.

.. list-table:: Fixed-point formats
   :header-rows: 1
   :widths: 34 14 10 24 18

   * - Quantity
     - Width
     - Fraction bits
     - Rounding
     - Saturation
   * - Sample component r (port)
     - 12 signed
     - 0
     - none
     - none
   * - Derotated sample component
     - 12 signed
     - 0
     - half up after the gain of 1/sqrt(2)
     - 12 bits
   * - Correlation sum c
     - 17 signed
     - 0
     - exact
     - not needed
   * - Channel tap H
     - 14 signed
     - 2
     - half up, shift by 3
     - 14 bits
   * - Training residual e
     - 12 signed
     - 0
     - half up, shift by 2
     - 12 bits
   * - Covariance c00, c11
     - 24 unsigned
     - 0
     - half up, shift by 4
     - not needed
   * - Covariance c10 (complex)
     - 25 signed
     - 0
     - half up, shift by 4
     - not needed
   * - Noise floor
     - 8 unsigned
     - 0
     - none
     - none
   * - Pivots p0, p1
     - 24 unsigned
     - 0
     - ``|l10|^2`` term half up, shift by 4
     - p1 at least 1
   * - w00, w11
     - 21 unsigned
     - 20
     - floor
     - input clamped to 1 .. 2^26 - 1
   * - l10 (complex)
     - 16 signed
     - 2
     - half up, shift by 18
     - 16 bits
   * - t = l10 w00 (complex)
     - 24 signed
     - 14
     - half up, shift by 8
     - 24 bits
   * - w10 (complex)
     - 22 signed
     - 20
     - half up, shift by 14, before negation
     - 22 bits
   * - Whitened tap G (complex)
     - 14 signed
     - 2
     - half up, shift by 20
     - 14 bits
   * - Tap-0 energy E
     - 29 unsigned
     - 4
     - exact
     - not needed
   * - Whitened sample z (complex)
     - 14 signed
     - 2
     - half up, shift by 18
     - 14 bits
   * - Lane residual e' (complex)
     - 14 signed
     - 2
     - exact
     - 14 bits, once after all taps
   * - Matched combine y (complex)
     - 30 signed
     - 4
     - exact
     - not needed
   * - Residual energy
     - 29 unsigned
     - 4
     - exact
     - not needed
   * - Branch metric
     - 16 unsigned
     - 2
     - half up, shift by 2
     - 2^16 - 1
   * - Path metric
     - 18 unsigned
     - 2
     - none
     - 2^18 - 1
   * - Margin
     - 4 unsigned
     - none
     - half up, shift by 4 + RELIABILITY_SHIFT
     - 15

"Not needed" means the range of the inputs already fits the width. A complex quantity has the
stated width in each component.


Derotation
==========

The transmitter turns the symbol at period n by n x pi/4 for 16QAM and by -n x pi/4 for 32QAM
(3GPP TS 45.004, the symbol rotation of the 16QAM and 32QAM modulations). The input buffer turns
each sample back by m x pi/4, with m = n mod 8 for 16QAM and m = (-n) mod 8 for 32QAM.

Whole quarter turns are exact swaps and negations. An odd m leaves a turn of pi/4, which is applied
as a multiplication by (1 - j)/2, that is the turn with a gain of 1/sqrt(2). An even m gets the
same gain as a multiplication by 181/256 (0.70703). Each component is then rounded half up and
saturated to 12 bits, and both branches are treated alike.

The gain keeps the buffer word at 48 bits. Without it, (2047, 2047) at an odd m would become
(2895, 0), and -2048 negated at an even m would become +2048. With it, a component saturates only
where the sum of the pi/4 turn is 4,095 or 4,096, which gives 2048 and is held at 2047.


Training codes
==============

The training sequence occupies periods 61 to 86 of the burst. TUSER selects one of the eight codes
of the normal burst (3GPP TS 45.002, section 5.2.3). The block maps training bit 0 to the point (+1,
+1) and bit 1 to (-1, -1) of its own symbol grid, which are labels 27 and 0 in 16QAM and labels 28
and 3 in 32QAM. The channel estimate correlates with bits 5 to 20 only. Their correlation with the
code shifted by 1 to 3 symbols either way is 0, so the four taps are estimated without cross-talk.

.. include:: generated/constellation.rst
   :start-after: .. begin training codes
   :end-before: .. end training codes


Burst estimator
===============

Channel estimation
------------------

For branch b and tap l, the estimator correlates the samples at periods 66 + i + l with the
training signs a_i = 1 - 2 bit(5 + i), for i = 0 to 15::

   c(b, l) = sum[i = 0..15] a_i r_b(66 + i + l)

The reads cover periods 66 to 84. The training symbol is a_i (1 + j), so the tap is
c (1 - j) / 32, which with two fraction bits is::

   H_re = (c_re + c_im) / 8
   H_im = (c_im - c_re) / 8

each rounded half up and saturated to 14 bits.

Residuals and covariance
------------------------

For the 16 periods k = 66 to 81 the estimator forms the residual of each branch::

   e_b(k) = r_b(k) - sum[l = 0..3] H(b, l) a(k - l) (1 + j)

where a(k - l) is the training sign at period k - l (training bit k - l - 61). The sum is taken
with two fraction bits (4 r minus the signed terms H_re - H_im and H_re + H_im), then rounded half
up to an integer and saturated to 12 bits.

The covariance is the mean over the 16 residuals, rounded half up once after each sum::

   c00 = sum[k] |e_0(k)|^2 / 16
   c11 = sum[k] |e_1(k)|^2 / 16
   c10 = sum[k] e_1(k) conj(e_0(k)) / 16

Noise floor and whitening factor
--------------------------------

The whitening factor W is the inverse of the lower Cholesky factor of the covariance. The burst's
noise floor (register NOISE_FLOOR, 0 to 255) is added to both pivots, so a noiseless burst, an
all-zero burst and a burst with identical branches still give a defined factor.

1. p0 = c00 + noise floor, w00 = rsqrt(p0)
2. l10 = c10 w00 / 2^18, rounded and saturated to 16 bits (c10 / sqrt(p0) with two fraction bits)
3. p1 = c11 + noise floor - ``|l10|^2`` / 16 (rounded), and p1 = 1 if that is below 1
4. w11 = rsqrt(p1)
5. t = l10 w00 / 2^8, rounded and saturated to 24 bits
6. w10 = -(t w11 / 2^14), where the quotient is rounded half up before the sign is changed, then
   saturated to 22 bits

The whitened taps are G = W H::

   G(0, l) = w00 H(0, l) / 2^20
   G(1, l) = (w10 H(0, l) + w11 H(1, l)) / 2^20

Each component is rounded half up and saturated to 14 bits, with the complex product w10 H(0, l)
formed exactly. The tap-0 energy ``E = |G(0, 0)|^2 + |G(1, 0)|^2`` is exact with four fraction
bits. Parameter set 0 holds w00, w11, w10, G and E for the burst in buffer A, and set 1 for the
burst in buffer B.

Reciprocal square root
----------------------

rsqrt(x) = floor(2^20 / sqrt(x)), with x first clamped to 1 .. 2^26 - 1. The pivots never exceed
2^23 + 255, so only the lower clamp acts (x = 0 when the covariance and the noise floor are both 0).
The unit ``rsqrt_serial`` computes it without a multiplier. A restoring division gives the 41-bit
quotient q = floor(2^40 / x), one bit per iteration, and a restoring square root gives the 21-bit
root floor(sqrt(q)), one bit per iteration. Because floor(sqrt(floor(y))) = floor(sqrt(y)), the
result is the exact floor of 2^20 / sqrt(x). It ranges from 128 (x = 2^26 - 1) to 2^20 (x = 1).


Front end
=========

For each trellis step the front end reads r(k) from the buffer and forms::

   z_0 = w00 r_0 / 2^18
   z_1 = (w10 r_0 + w11 r_1) / 2^18

Each component is rounded half up and saturated to 14 bits, which leaves two fraction bits. It
prefetches, so z(k+1) is valid before step k ends, and the trellis takes z(k) with ``z_take``.


Constellations and set partition
================================

A symbol has a 5-bit label: bits 4:3 are the subset and bits 2:0 the point within the subset.
Coordinates are odd integers, +-1 and +-3 for 16QAM and +-1, +-3 and +-5 for 32QAM without the four
corners (+-5, +-5). An odd coordinate v is in class ((v + 1) / 2) mod 2, so class 0 holds -5, -1 and
3, and class 1 holds -3, 1 and 5. The subset is 2 x (class of I) + (class of Q). This splits the grid
into four subsets of twice the spacing, so points of one subset are at least 4 apart where the whole
constellation has 2. Within a subset the points are numbered by increasing I, then increasing Q.
A 16QAM subset has four points, so label bit 2 is 0. A 32QAM subset has eight, each subset having
lost one corner of the 6 x 6 grid.

.. include:: generated/constellation.rst
   :start-after: .. begin labels
   :end-before: .. end labels


Trellis
=======

States and transitions
----------------------

A state is the pair (u, v) of the subsets of the two latest symbols, numbered s = 4u + v. When step
k reads state (u, v), its survivor has symbol k-1 in subset u and symbol k-2 in subset v. The four
successors of (u, v) are (c, u) for the four subsets c of symbol k. The four predecessors of
successor (c, u) are the states 4u to 4u + 3, which differ only in the oldest subset v. Each state
also holds the points of its survivor's last three symbols, which the lanes use for taps 1 to 3.

Branch metric
-------------

For state (u, v) at step k a lane removes the interference of the state's own symbols from both
branches::

   e'_b = z_b(k) - sum[l = 1..3, k - l >= 0] G(b, l) s(k - l)

The sum is exact and saturated once to 14 bits, and taps with k - l < 0 are not applied. The lane
then forms the matched combine and the residual energy::

   y = sum[b] conj(G(b, 0)) e'_b
   R = sum[b] |e'_b|^2

For each subset c it slices the point s_c of that subset nearest to y / E, axis by axis. On an axis
the class values are compared with thresholds halfway between neighbours (y_re >= m E for the
midpoint m), and a tie goes to the larger value. In 32QAM a result on the subset's missing corner is
moved to the neighbour with the larger projection: the I coordinate is kept if sign(I) y_re >=
sign(Q) y_im, otherwise the Q coordinate. Both neighbours have ``|s|^2 = 26``, so this is the
nearest point.

The branch metric is formed with four fraction bits::

   M_c = R - 2 Re(conj(s_c) y) + E |s_c|^2

and then rounded half up by two bits and saturated to 16 bits. Because y, R and E are built from the
same G(b, 0) and e'_b with no rounding, M_c equals ``sum[b] |e'_b - G(b, 0) s_c|^2`` exactly. It is
therefore never negative, and no clamp at zero is needed. The exact value stays below 2^34.

Add-compare-select
------------------

For successor (c, u) the candidates are::

   C_v = min(P(u, v) - P_min + M_c(u, v), 2^18 - 1)        v = 0..3

where P is the stored metric of the previous step and P_min is the smallest of those 16 metrics. The
successor takes the smallest candidate, and on a tie the lowest v. It stores that candidate as its
metric, the point of subset c sliced by the chosen predecessor's lane, its predecessor choice v and
the margin::

   margin = min(15, (C_second - C_best) / 2^(4 + RELIABILITY_SHIFT))

The quotient is rounded half up. C_second is the second smallest candidate, equal to C_best when
two candidates tie. The symbol history of the successor is the new symbol followed by the first two
symbols of the chosen predecessor.

The lanes issue states in index order, ``LANES`` per cycle, so the predecessors of one successor
arrive in increasing v. The running compare keeps the best and the second-best candidate and
replaces the best only with a strictly smaller value, which gives the lowest-v rule.

Renormalization
---------------

The metrics are stored as computed, and each read subtracts the previous step's minimum. The best
path thus starts every step at 0, and a branch metric is below 2^16, so a candidate can only
saturate if its predecessor is at least 2^18 - 2^16 = 196,608 behind the best. Saturated candidates
compare equal and fall to the tie rule.

Start and end
-------------

At step 0 every metric is 0 and P_min is 0. Taps before period 0 are not applied, so the start
state is left open and every state's history is unused until it is filled. After the last step the
final state is the one with the lowest metric, and the lowest index on ties.

Pipeline
--------

One step of the recursion, from a state's read to the next step's read of the same state, takes at
most 9 cycles. The add-compare-select of each successor closes in one cycle. The designers may move
work between lane stages but may not lengthen the loop.

.. list-table:: Trellis pipeline
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Read: select the issued state's metric and last three symbols, and subtract the previous
       step's minimum
   * - 1
     - Interference of taps 1 to 3 on both branches (tap times an odd integer up to 5, by shift and
       add, from multiples of each tap formed once a burst) and the unsaturated residual, registered
       at its full 19 bits
   * - 2
     - Residual saturation, the matched combine against tap 0 and the residual energy, reduced to
       three rows
   * - 3
     - Matched combine and residual energy, last carry-save level and final sums
   * - 4
     - Slice the nearest point of each subset
   * - 5
     - Four branch metrics
   * - 6
     - Metric saturation and the candidate sums
   * - 7
     - Add-compare-select into the successor's accumulator
   * - 8
     - Write-back of the successor's metric, symbols, margin and predecessor choice

The residual's range check needs the top six bits of its 19-bit sum, so it cannot share cycle 1
with the sum's carry chain at the slow corner. It opens cycle 2 instead, beside the radix-4
recoding of the residual's low 14 bits. A component out of range is not replaced before the
recoding. Its digits are forced to those of 8191 (-1 at digit 0 and 2 at digit 6) or of -8192 (-2
at digit 6), and its magnitude in the energy to 8191, so the check runs beside the recoding and
adds one gate to the cycle. Cycle 2 stops one carry-save level short of two rows, and cycle 3 adds
the three rows.

The trellis control registers the point energies (E times 2, 10, 18, 26 and 34, with the rounding
half of a metric) once a burst, in one copy for each lane. Each lane's branch metrics then read
registers in the lane's own fourth-stage columns. With one shared copy, lane 0's selection was placed
beside the copy in lane 1's rows, and its path from cycle 4 to cycle 5 ran about 1,400 µm of wire.

With two lanes the 16 states issue in cycles 0 to 7, and the last write-back lands in cycle 15, so
the step takes 16 cycles. Multipliers that do not fit one cycle at the slow corner with scan flops
are split into partial products and a final adder. No multicycle path is used in the core.


Survivor store and traceback
============================

Survivor words
--------------

The trellis writes one word into each SRAM of the bank at address k when all 16 successors of step
k exist. Address k therefore holds step k, and a burst of up to 160 steps fits the 256 words.

.. list-table:: Survivor word layout
   :header-rows: 1
   :widths: 22 14 18 46

   * - SRAM
     - Bits used
     - State s
     - Content
   * - Point (``u_point_bank0``, ``u_point_bank1``)
     - 48 of 64
     - [3s+2:3s]
     - Point within subset of the symbol that entered state s
   * - Predecessor (``u_pred_bank0``, ``u_pred_bank1``)
     - 32 of 64
     - [2s+1:2s]
     - Oldest subset v of the chosen predecessor
   * - Margin (``u_margin_bank0``, ``u_margin_bank1``)
     - 64 of 64
     - [4s+3:4s]
     - Compare margin of state s

Traceback
---------

The traceback starts at the final state at step N-1 and, for k = N-1 down to 0, emits the label
(state[3:2], point[k][state]) and moves to the predecessor 4 x state[1:0] + pred[k][state]. Only the
predecessor SRAM is in the state loop. Its address k does not depend on the state, so reads run
ahead and one step per cycle is kept. The point and margin words of the same addresses are read in
step and selected by the state afterwards.

The margin written at step k compares predecessors that differ in the subset of symbol k-2, so it
is the reliability of symbol k-2. Symbol k therefore takes the margin that step k+2 stored for
the state on the traced path at step k+2. The last two symbols (k = N-1 and N-2) have no later
comparison and get reliability 0. The reliability describes the subset decision. The point within
the subset is a slicer decision with no margin of its own.

Each decision leaves as one 24-bit word with the label, the reliability, the period index, the
modulation, the truncated flag and the burst number. The packing is given in *Silverbell-EQ
interface*, section *Decision word*.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 38 34 8 20

   * - Instance
     - Macro
     - Bits used
     - Orientation
   * - ``u_input_buffer/u_buffer_a/u_macro``, ``u_input_buffer/u_buffer_b/u_macro``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 48
     - A R0 above B MX
   * - ``u_survivor_store/u_point_bank0/u_macro``, ``.../u_point_bank1/u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 48
     - bank 0 R0 above bank 1 MX
   * - ``u_survivor_store/u_pred_bank0/u_macro``, ``.../u_pred_bank1/u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 32
     - bank 0 R0 above bank 1 MX
   * - ``u_survivor_store/u_margin_bank0/u_macro``, ``.../u_margin_bank1/u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 64
     - bank 0 R0 above bank 1 MX

Each SRAM sits behind ``sram_256x48`` or ``sram_256x64``. The BIST pins are tied inactive, A_DLY is
tied high as the datasheet asks, and unused data bits are masked on write. Address n holds symbol
period n in an input buffer and step n in a survivor bank. The scheduler guarantees that the
estimator and the front end never read the same input buffer, and that neither reads the buffer
being filled.

Every read has a latency of two cycles. The enable and address come from registers in cycle c, the
SRAM captures them at the end of c, the read register beside the SRAM pins captures DOUT at the end
of c+1, and the data is usable in c+2. No logic sits between an SRAM output and its read register.

The slow Liberty gives a clock-to-data time of up to 5.6 ns, and 5.85 ns at the largest input slew
of its tables. With the 5% late derate and 225 ps of setup uncertainty, 7.5 - 0.225 - 1.05 x 5.6 =
1.40 ns remain for the wire to the read register, its setup as a scan flop and any late arrival of
its clock, and 1.13 ns at the largest slew. That margin only holds with the register beside the
pins.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
     - Sinks
   * - ``core_clk``
     - ``core_clk``
     - 7.5 ns
     - 40 ns
     - Datapath, scheduler, the core side of the links and all eight SRAMs
   * - ``fabric_clk``
     - ``fabric_clk``
     - 15 ns
     - 40 ns
     - AHB-Lite slave and the fabric side of the links

The two clocks are asynchronous in func. Every single-bit crossing goes through ``sync_2ff``, and
the data of each handshake is held until it is acknowledged. The constraints bound each crossing
with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups,
so the crossings stay timed.

Core reset
----------

``core_rst_n`` is asserted asynchronously at the pin, but both of its edges are synchronized into
``core_clk`` by ``reset_sync``. Two flops without a clear sample the pin, a third drives
``port_clear``, which clears the stream port flops (``s_axis_tready``, ``m_axis_tvalid`` and the
other port registers) through D, and a fourth drives ``reset_n``, which resets the rest of the core
asynchronously at the same edge. The stream handshakes therefore change only at ``core_clk`` edges, as the
neighbouring blocks expect, and the release of the core's flops is timed as recovery and removal.

.. list-table:: Core reset timing, in core_clk edges after the pin changes
   :header-rows: 1

   * - Event
     - Assertion
     - Release
   * - Pin seen by the first synchronizer flop
     - edge 1 (2)
     - edge 1 (2)
   * - ``port_clear`` changes
     - after edge 3 (4)
     - after edge 3 (4)
   * - Port flops cleared through D
     - edge 4 (5)
     - held until ``reset_n`` releases
   * - ``reset_n`` changes for the rest of the core
     - after edge 4 (5)
     - after edge 4 (5)

The value in parentheses applies when the pin changes too close to an edge to be sampled by it
(within the setup and hold window of the synchronizer's first flop).

The minimum assertion is 8 ``core_clk`` cycles and 4 ``fabric_clk`` cycles, with both clocks running,
because the fabric side of each link must see the core's half go idle before the core leaves reset.
At the nominal clocks the two figures are the same length. Every pipeline and handshake
flop in the core is cleared asynchronously by ``reset_n``, and the port flops need one edge with
``port_clear`` asserted, so the length only has to cover the synchronizer. An 8-cycle pulse keeps
the core in reset for at least seven edges, whichever edges sample the pin. Units behind a clock
gate see no edges during reset because the scheduler's enables are cleared, so none of their flops
may rely on a synchronous clear. After the release the core requests a full settings reload and
keeps ``s_axis_tready`` low until it holds a complete word that the fabric took from its registers
after the release. The core side of ``settings_link`` acknowledges without loading any request
raised before the release: it loads only once its request synchronizer has flushed and has seen the
request low, and the fabric, which sees ``settings_loaded`` still low, sends again.

Fabric reset
------------

``fabric_rst_n`` is asserted asynchronously and released synchronously to ``fabric_clk`` by the
chip's reset controller, as AMBA expects. It resets the AHB-Lite slave and the fabric side of the
links directly, so an access in the first cycle after the release is taken. Its recovery and
removal are timed from an input delay of 6.75 ns.

The minimum assertion is 4 ``fabric_clk`` cycles (60 ns) and 4 ``core_clk`` cycles, with both clocks
running. That is eight
core cycles, enough for the core side of each link to see the fabric side go idle through its
synchronizer before the fabric leaves reset. After the release the fabric resends its registers,
which are back at their reset values.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Use
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - Mission timing at the slow and fast corners
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - Eight chains shifted at 25 MHz, both clocks at 40 ns from their own ports

``scan_mode`` = 1 makes the reset synchronizer pass the raw pin (``reset_n`` follows ``core_rst_n``
and ``port_clear`` is 0), so the tester controls the flops' resets. ``fabric_rst_n`` reaches its
flops directly in both modes.


Scan
====

Every flop is a scan flop on one of eight chains, stitched by placement. Chains 0 to 6 hold
core-domain flops. Chain 7 starts with the fabric-domain flops and continues into the core domain
through a lockup latch, which holds the last fabric flop's value for half a cycle so that skew
between the two trees in shift cannot cause a hold race. The chains are balanced to within 2% of
the longest. The first stage of a synchronizer must drive only its second stage, so no chain ends
on one, which would hang the ``scan_out`` port on it, and none feeds the lockup latch from one,
which would be a second cell on its output as much as a scan output is. The RTL declares the scan ports and ties
``scan_out`` low until the flow stitches the chains.


Clock gating
============

.. list-table::
   :header-rows: 1

   * - Instance
     - Gated units
     - Enable from the scheduler
   * - ``u_gate_trellis``
     - Transition lanes, state bank, trellis control, front end
     - Start pulse and trellis busy
   * - ``u_gate_estimator``
     - Burst estimator and reciprocal square root
     - Start pulse and estimator busy
   * - ``u_gate_traceback``
     - Traceback and its skid buffer
     - Start pulse and traceback busy

Each gate is a ``clock_gate`` wrapper around sg13g2_slgcp_1 with its test enable tied to
``scan_en``, so the gated clocks run during shift. The enable must be high in the cycle of the start
pulse, because the unit has to see the edge that loads the start. The SRAMs and their read
registers stay on the ungated clock.

In func each enable is high from the cycle of its unit's start pulse up to and including the cycle
in which the unit's done pulse is high, and low in every other cycle. A gated unit therefore gets
the edges from the one that loads its start to the one that clears its done, and no others. The
trellis signals done in the cycle after it writes the survivor word of the last step, the estimator
once its last result has been written, and the traceback in the cycle after the packet's last word
has been accepted, so a stalled decision stream keeps the traceback clock running. The scheduler
starts a unit again at the earliest in the second cycle after its done. Each gated clock thus stops
for at least one cycle between bursts, and it stays stopped while no burst waits for its unit. With
no traffic all three gated clocks are stopped, and only the ungated tree toggles.

Clock trees
-----------

Both trees start at their pins in the centre of the south edge. ``core_clk`` drives 6,671 registers,
the eight SRAM clock pins and the three clock gates, and ``fabric_clk`` drives 89 registers and the
lockup latch. The kit's Liberty limits every cell to a fanout of 8, clock buffers too, so the trees
are built as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Choice
   * - Root buffer
     - sg13g2_buf_16 at the pin
   * - Tree buffers
     - sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16, each driving at most 8 loads
   * - Leaf clusters
     - At most 8 registers within 60 µm
   * - SRAM clock pins
     - Clustered as macro sinks (at most 8 within 300 µm), balanced against the registers
   * - Gated branches
     - A tree of their own below each gate, with the ungated sinks delayed by buffers to meet them
   * - Buffer spacing
     - 400 µm along long branches
   * - Layers
     - Metal4 and Metal5, which have a quarter of the lower layers' resistance, and TopMetal1 for
       the nets that the clock routing stage routes again
   * - Wire values
     - Estimated at 1.15 Ω/µm and 0.165 fF/µm before the corner's capacitance scale, as extracted
       on run V's routed tree (clock nets over 700 µm), in place of the technology's 0.515 Ω/µm
       and 0.09 fF/µm
   * - Slew repair
     - After the tree, the loads of a clock net that slew over 120 ps at slow on the estimate get a
       buffer of their own; routed pins slewed up to twice their estimate on run V
   * - Fanout
     - A net that the builder leaves with more than 8 loads is split into groups behind buffers of
       their own, before the balance
   * - Latency balance
     - Delay buffers ahead of the faster of the gated and ungated trees, so that their sinks meet
   * - Arrival balance
     - After the tree, in each clock, every subtree whose latest sink arrives early by 0.15 ns or more at slow gets
       that many sg13g2_buf_2 ahead of it, from the root down, toward the latest register arrival
   * - Useful skew
     - In the last repair, a register that misses setup on the routed repair's extraction gets
       sg13g2_buf_2 on its clock pin, counted at 0.10 ns each toward the miss and at 0.12 ns each
       against the room that its outgoing paths and its data input's hold from other registers
       leave beyond 0.05 ns. Before it, every cell on a failing path whose output slews past 0.4 ns
       takes a larger size of its family
   * - Last ECO
     - On the last repair's own extraction, the same resizing of cells on failing paths, with no
       new net, and only the resized cells' nets routed again
   * - Clock routing
     - After the last ECO, every tree net whose route is longer than 200 µm and either 1.5 times the
       half perimeter of its pins or slewing over 140 ps at slow at a load is routed again on Metal5
       and TopMetal1, which cross the SRAMs both ways. The SRAMs block Metal4, so a tree net that
       must cross one vertically goes round it on Metal4 and Metal5, and a long net on Metal4 and
       Metal5 slews near the typical and fast limits, which scale with the cells' speed and not with
       the wire's. On a net chosen for its slew, a load that stands over 100 µm nearer the driver's
       own driver moves onto the driver's input net, within the fanout limit
   * - Repair after clock routing
     - On the clock routing stage's extraction, the last repair's skew chains go, and every
       repair buffer on a failing path whose only load is another buffer goes. The data paths are
       then repaired (electrical, setup, the same resizing of slow cells, and a buffer for a cell
       that slews past 0.4 ns on a failing path and has no larger size), and a register that still
       misses setup takes sg13g2_buf_2 on its clock pin one at a time, each kept only while the
       register's clock arrives no later than the latest arrival among the other registers of
       ``core_clk``, late at slow and early at fast, its setup slack gains, its outgoing paths keep
       0.05 ns and its data input's hold keeps 0.05 ns or loses nothing; hold repair comes last. The
       useful skew so widens no spread of the routed tree. The setup repair sizes cells only
   * - Closing ECO
     - On the extraction of the repair after clock routing, the endpoints within 0.05 ns of failing
       are repaired by sizing, by a larger size for every cell on their paths that slews past
       0.3 ns, by an sg13g2_buf_8 after a single-size cell that slews past 0.3 ns, kept only where
       the slack through the cell gains, and by the same bounded useful skew; hold repair comes
       last. This stage gives the finished layout

The tree builder places each clock gate at its sinks, but it balances the gated trees against the
ungated one by whole levels, and the register arrivals of run Q's tree spread over 0.64 ns at slow
before routing, most of it between the gated domains and between the branches of the ungated tree.
The arrival balance works on whole subtrees, so one buffer serves every register below it. With
400 µm between trunk buffers the trellis tree has 9 to 10 levels instead of 15 to 16, and the mean
register arrival on run Q's placement falls from 2.26 ns to 1.72 ns at slow.

The SRAMs take their clock from the same tree as their read and write registers, so the address
and data set-up at the macro and the read path into the read registers see the same skew as any
register pair. The stream port registers sit on the ungated tree. The port budgets of the
constraints count from the mean clock arrival at the registers, so the constraints are read again
once the tree is built, before timing repair. The clock slew at every tree pin is held to 150 ps at
the typical corner.

The arrivals of ``core_clk`` at its registers must spread over no more than 0.30 ns at the slow
corner (4% of the period), the registers given useful skew included. Together with the 0.225 ns
setup uncertainty of the constraints, the clock then takes at most 7% of the 7.5 ns cycle from the
register-to-register paths. At typical and
fast the target scales with the tree's insertion delay, to 0.19 ns and 0.13 ns. The first routed
pass (run M) spread over 0.564 ns at slow on its extracted parasitics. The clock report of the flow
fails on a spread above the target.


Floorplan
=========

The die is 2,309.76 x 1,776.60 µm (1.3:1), with a core of 2,289.60 x 1,753.92 µm, set at RTL freeze
from the first full pass so that its routed cells and macros fill 53% of the core. The SRAMs take
2 x 596.48 x 118.78 + 6 x 784.48 x 118.78 = 700,783 µm² by their LEF sizes, and the routed standard
cells of that pass took 1,414,895 µm² (fill cells aside), so they fill (700,783 + 1,414,895) /
(2,289.60 x 1,753.92) = 52.7% of the core on whole rows and sites. The plan had estimated the cells at
650,000 µm² and a core of 1,820 x 1,400 µm, and the first pass was built on a core sized from
synthesis at 53% with 30% added for scan, clock tree and repair (2,250.24 x 1,723.68 µm).

::

                                                                         north
     +-----------------+-----------------+------------------------------+-----------+
     | blocked         |                 |                              | keep-out  |
     |                 |     lane 0      |                              | 180 µm    |
     +-----------------+                 +------------------------------+-----------+
     | input A      R0 |                 | point bank 0              R0             |
     |                 |                 |   channel: read registers                |
     |                 |   state bank,   | point bank 1              MX             |
   s_axis              |   add-compare-  +------------------------------------------+
   ---->input channel  |   select,       | pred bank 0               R0             |
     |  (derotator,    |   front end     |   channel: read registers, traceback     | m_axis
     |  read registers)|                 | pred bank 1               MX             | ---->
     | input B      MX |                 +------------------------------------------+
     +-----------------+                 | margin bank 0             R0             |
     | estimator,      |     lane 1      |   channel: read registers                |
     | reciprocal sqrt |                 | margin bank 1             MX             |
     |                 |                 | AHB slave, settings and status links     |
     +-----------------+---- ahb, clocks and resets, scan --------------------------+
       south

The data flow runs from west to east. The input pair sits flush with the west edge, with its shared
channel at the height of the sample pins. The state bank, the add-compare-select and the front end
sit in the centre with lane 0 to the north and lane 1 to the south, so the wide state and tap buses
stay short and never cross an SRAM. The six survivor SRAMs form a column flush with the east edge,
below the keep-out, as three facing pairs. Each pair's channel holds its read registers, and the
middle (predecessor) channel also holds the traceback and faces the decision pins.

Every SRAM has all its signal pins on one long edge, so bank 0 in R0 above bank 1 in MX puts both
pin rows on the shared channel. Macros are placed on the 0.005 µm manufacturing grid with a halo of
at least 20 µm and channels of at least 80 µm between facing pins. The column then needs at least
6 x 118.78 + 3 x 80 + 2 x 40 = 1,033 µm of height (two halos between neighbouring pairs), against
about 1,220 µm below the keep-out. The input pair's channel is 240 µm, so that the input buffer's logic
(about 51,000 µm² with its read registers after synthesis, and a fifth more after repair and the
clock tree) fits in its rows at the placement density of 0.5. With a channel of 100 µm that logic
spilled south of SRAM B, and 206 nets crossed the SRAM. The macros block Metal1 to Metal4, so signals cross an SRAM
horizontally on Metal5 and vertically on TopMetal1, between the supply straps. The survivor banks'
shared address and control nets run between the channels that way.

The SRAMs' abstracts give their pins' gate area but not all the metal behind them, so the router's
antenna check cannot judge a net that crosses an SRAM's edge. Every SRAM input therefore has a
protection diode within the halo and 20 µm of its pin: a tie cell, whose output diffusion (0.30 µm²
and 0.39 µm²) passes the 0.16 µm² from which the kit's antenna rules count a diffusion as a diode,
or an sg13g2_antennanp. Every gate that an SRAM output drives has an sg13g2_antennanp within 15 µm.
The diodes are placed in detailed placement, each on the free site nearest to its pin and held
there, except the SRAM clock pins' diodes, which the global route stage places once the tree is built.
The repair on the global routes and the closing ECO give a diode to any pin that a repair has parted
from its own (``flow/scripts/macro_diodes.tcl``). Detailed placement, the global route stage and the
closing ECO fail on a pin without one, and ``make signoff`` runs the
kit's antenna deck on the GDS, the SRAMs' layout included, with a diode or driver protecting a gate
only from the layer that joins it.

No cell is placed north of the input pair: a hard placement blockage, found from the placed SRAMs,
covers the core north of buffer A across the pair's width and halo (``input_pair_blocked_sides`` in
``flow/settings.tcl``). A cell there reaches the input channel only across an SRAM, and in run Q 230
nets crossed the pair, among them a lane's first stage that the placer had spread into the empty
north-west corner. Run S blocked the corner south of buffer B as well. Its cells then crowded the
area south of the survivor column, and the nets from there to the column's channels routed far
longer than placed (``runs/closure_S.rst``). With the north corner alone blocked (run R2) the
estimator sits south of buffer B, 185 nets cross that SRAM, and setup read -0.09 ns after placement
and -0.26 ns on the global routes. The AHB pins start east of the pair on the south edge.

The keep-out is a 180 µm square at the north-east corner of the die, reserved for the chip's process
monitor and thermal sensor. It is a placement blockage and a routing obstruction on Metal1 to
TopMetal1, and no pin, strap or ring enters it.

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``s_axis_*`` (55 pins)
     - West
     - Centred on the input channel
   * - ``m_axis_*`` (27 pins)
     - East
     - On the predecessor channel
   * - ``ahb_*`` (82 pins)
     - South
     - West half, east of the input pair
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - South
     - Centre
   * - ``scan_*`` (18 pins)
     - South
     - East of the clocks

At a pitch of three Metal3 tracks (1.26 µm) the 55 sample pins span 69 µm and fit inside the
input channel, so the 48 data bits enter the channel without crossing an SRAM.


Power
=====

The grid has Metal1 rails along the rows, Metal5 stripes across the SRAMs' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!), and vertical TopMetal1 straps that are also the block's supply pins
(VDD and VSS). Via stacks join the rails to the straps where they cross. TopMetal2 and every layer
above TopMetal1 are left to the top level, and no strap enters the keep-out. The static drop limit
is 3% of the supply on each rail, measured from the TopMetal1 pins. The top level's drop to those
pins adds to it and belongs to the top level's budget.

The flow derives the strap width and pitch from the workload's power by this method:

1. Take the power of ``+test=workload`` on the routed netlist at the typical corner, and the current
   I = P / 1.2 V.
2. Spread the standard-cell current over the core area outside the macros to get a current density
   J. Each VDD rail feeds a band of two rows (7.56 µm), so it carries J x 7.56 µm per unit length.
3. The Metal1 rail (0.44 µm, 0.135 ohm per square, so 0.31 ohm/µm) between two straps at pitch p
   drops J x 7.56 x 0.31 x p^2 / 8 at its middle. Add the via stack under each strap, whose current
   is J x 7.56 x p and whose resistance is 20 ohm per cut on Via1 to Via4 and 4 ohm on TopVia1,
   divided by the cuts that fit under the strap width.
4. Feed each SRAM from its Metal5 stripes with the current of one access per cycle, and size their
   width from the Metal5 current density of 2 mA/µm.
5. Choose the pitch and width so that the sum stays well below the 3% limit, leaving room for the
   error of the power figure, and confirm with the sign-off drop analysis.

As an estimate before the workload power exists, 120 mW at 1.2 V (100 mA) over 1.85 mm² gives
J = 54 mA/mm². With straps every 75.6 µm (twenty rows) and 2.2 µm wide, the rail drops about 0.1 mV
and the via stack about 0.6 mV, under 0.1% of the supply. An SRAM takes 63 to 73 pJ per access in its
typical Liberty, so one accessed every cycle draws up to 9.7 mW (8.1 mA) at 133 MHz, which needs
about 4 µm of Metal5 stripe per net.
The strap pitch is therefore set by the top level's connection and the Metal5 stripes by routing
over the SRAMs, where Metal5 is the only signal layer, rather than by the drop.


Bit-slice placement
===================

A placement script puts the lane pipeline registers, the state bank registers and the SRAM read
registers in bit-ordered columns along the data flow before global placement, and the placer puts
the logic around them. Its check reports each sliced register's distance from its scripted site
after detailed placement and after every ECO, and fails if any has moved more than two rows
(7.56 µm). The script and its check are handed over with the block.
