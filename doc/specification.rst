Benchwork-DBF specification
===========================

Benchwork-DBF is the receive beamformer of the satcom tile ASIC. It takes 4E element streams of
8-bit complex samples at 37.5 MS/s from the converter block, delays each stream by its own true
time delay for each of four beams, interpolates the fractional part of the delay with a cubic
Farrow filter, multiplies by a complex weight that carries the carrier phase of the delay, and
sums the elements into four beams. The beams leave toward the link framer at two beam samples per
clk_half cycle. The block is built in IHP SG13G2 as the top ``dbf_top``, whose outline is an L
around the converter block, and four instances ``u_part0`` to ``u_part3`` of one hardened
partition ``dbf_part``.

The ports and registers are specified in the Benchwork-DBF interface specification. This
document gives the structure, the arithmetic, the clocking and the floorplan.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
   * - dbf_top
     - clk_rst, cnv_in, apb_slave, regs, steer with four ram_1p, beam_sum, beam_out
   * - dbf_part (u_part0 to u_part3)
     - part_write, one ram_2p per element, delay_acc, window_reader, farrow, cweight,
       elem_sum, part_ctrl

The sizing parameter ``ELEMENTS_PER_PART`` (E) is set in the package ``dbf_pkg``. It is 3, and
the array has 4E = 12 elements. The trial synthesis set E from the
range of 2 to 5 that the specification allows: at E = 4 the L would reach about 8.6 mm² at the
starting utilization, over the limit of 7 mm², and E = 3 comes nearest to the cell estimates among
the values that fit (about 6.8 mm²). Element g = E·p + j is element j of partition p. The
partitions are instantiated without parameter overrides, and every difference between them
comes from their ports.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
   * - clk_rst
     - clk_bf and pclk root muxes, phase counter, root clock gates g_bf, g_half and g_qtr,
       reset synchronizers, forwarded clocks cnv_clk and beam_clk
   * - cnv_in
     - clk_qtr boundary registers for cnv_data and cnv_valid
   * - apb_slave
     - APB3 slave on pclk and the pclk side of the access handshake
   * - regs
     - control, status and calibration registers on clk_bf, trajectory RAM access
   * - steer
     - steering engine on clk_half, four trajectory RAMs (ram_1p), reload buses
   * - beam_sum
     - first register of each partial beam, sum, rounding and saturation
   * - beam_out
     - pairing of beams and the clk_half output registers
   * - part_write
     - sample index n, fill count, write port of each delay RAM
   * - delay_acc
     - running delay D and rate R for each beam and element
   * - window_reader
     - read address and three-word window buffer for each beam and element
   * - farrow
     - cubic Lagrange Farrow filter, one for each element, shared by the beams in turn
   * - cweight
     - complex multiply by the current beam's weight, one for each element
   * - elem_sum
     - adder tree over the E elements and the partial-beam port register
   * - part_ctrl
     - reload receiver, shadow registers, commit, weight apply, beam activity, per-beam clock
       gates

SRAMs, clock gates, clock muxes, synchronizers and tie cells stand behind the wrappers ``ram_2p``,
``ram_1p``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``tie_cell`` and ``revision_bit``.
``ram_2p`` holds one RM_IHPSG13_2P_256x32_c2_bm_bist and ``ram_1p`` one
RM_IHPSG13_1P_256x64_c2_bm_bist. Both tie the BIST inputs inactive and A_DLY and B_DLY to 1.
``clock_gate`` is sg13g2_slgcp_1, ``clock_mux`` is sg13g2_mux2_2 and ``sync_2ff`` is two flip-flops
in series. ``tie_cell`` is one sg13g2_tielo or sg13g2_tiehi, and ``revision_bit`` is one of each
(Revision tie cells).

Sample formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - element sample
     - 16 bits, {Q[7:0], I[7:0]}, each two's complement
   * - delay D
     - 25 bits unsigned, 9 integer and 16 fraction bits, in samples
   * - rate R
     - 17 bits two's complement, 16 fraction bits, in samples per sample
   * - weight W
     - 12-bit I and 12-bit Q, two's complement with 11 fraction bits
   * - Farrow output y6
     - 14 bits two's complement, six times the interpolated sample
   * - partial beam
     - 18-bit I and 18-bit Q, two's complement, 2 fraction bits
   * - beam sample
     - 32 bits, {Q[15:0], I[15:0]}, each two's complement

The smallest delay is D_min = 2.0 samples (0x0020000) and the largest is D_max = 508 − 2^-16
samples (0x1FBFFFF). Both are derived below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period at the 150 MHz grade (ns)
     - Source
     - Loads
   * - clk_bf
     - 6.666
     - clk_bf pad, root mux, root gate g_bf
     - datapath, partitions, RAM read ports, regs, beam_sum
   * - clk_half
     - 13.332
     - root gate g_half
     - steer, trajectory RAMs, beam_out
   * - clk_qtr
     - 26.664
     - root gate g_qtr
     - cnv_in, RAM write ports
   * - pclk
     - 20.0
     - pclk pad, root mux
     - apb_slave
   * - scan_clk
     - 40.0
     - scan_clk pad
     - every register, in shift mode only

A sample period is four clk_bf cycles. Phase k is the k-th clk_bf cycle of a period, and phase 0
starts at the clk_qtr edge. The phase counter in clk_rst is an ordinary clk_bf register on the
balanced tree and holds k during phase k. The three root gates are identical sg13g2_slgcp_1
cells side by side on one root net. Their latches are transparent while clk_bf is low, so each
enable is decoded from the phase before the edge that the gate passes:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Passes the edge that starts
   * - g_bf
     - always
     - every phase
   * - g_half
     - counter = 1 or 3
     - phases 2 and 0
   * - g_qtr
     - counter = 3
     - phase 0

clk_half and clk_qtr are therefore pulses one clk_bf high phase wide that rise with clk_bf. In
the constraints they are generated clocks on the gate outputs with ``-edges {1 2 5}`` and
``{1 2 9}``. The counter is reset synchronously by its own synchronized copy of rst_n and is
held at 2 while that copy is low. Both divided gates are then closed, so clk_half and clk_qtr
stop during rst_n and restart together at phase 0. No enable changes while its gate latch is
open, because the enables come from a register that changes only on the rising edge.

The forwarded clocks are made by registers on the balanced clk_bf tree, and both are held low
during rst_n. cnv_clk is high in phases 0 and 1 and low in phases 2 and 3. Its register sits at
the cnv_clk port and takes the rising clk_bf edge, so cnv_clk rises one clock-to-output delay
after the clk_qtr edge at its port register. The converter launches on that rising edge, and
cnv_in captures a full clk_qtr period later. The constraints count the converter's 1.5 ns
minimum and 10.5 ns maximum output delay from cnv_clk at its port.

beam_clk rises at the falling clk_bf edge in the middle of phases 1 and 3 and falls at the
falling clk_bf edge in the middle of phases 2 and 0. Its register sits at the beam_clk port and
is clocked by the inverted clk_bf through an instantiated inverter at the tree's leaf. Each beam
word is launched at a clk_half edge, so the framer's sampling edge, the rising edge of beam_clk,
comes about 10 ns after the launch of the word that it samples and 3.3 ns before the next word
is launched. The framer needs the word 6.7 ns before that edge and holds nothing after it, so
the edge lies inside the word's valid window at the port with about 3 ns to spare on each side.
The constraints count the framer's 6.7 ns maximum and 0 ns minimum output delay against
beam_clk at its port. A rising beam_clk edge at the start of a phase would leave the framer's
hold check, against the 0 ns minimum, failed by the beam_clk register's own path to the port,
and a rising edge at the start of phases 1 and 3 would leave 6.666 ns where the framer needs
6.7 ns. The falling clk_bf edge moves with the duty cycle of clk_bf, which must stay between 40% and
60%. That moves the sampling edge by up to 0.67 ns of the 3 ns on either side.

Modes
-----

``func`` has scan_mode = 0 and scan_en = 0. ``shift`` has scan_mode = 1 and scan_en = 1. In
shift the clk_bf and pclk root muxes select scan_clk, the test enables of the three root gates
hold them open, the reset synchronizer outputs are held inactive, and every register of both
levels but the beam_clk register shifts on scan_clk. The per-beam clock gates take scan_en as
their test enable.

Each level has four chains of equal length, within one flop. The chains are cut from one list in
which the clock domains follow one another, so a chain may pass from one clock tree to the next.
At each such change a lockup latch, open while the launching tree's clock is low, holds the last
bit of the first tree until that clock falls, so the link stands any skew between the two trees
under half the shift period. The beam_clk register takes the inverted clk_bf, and would shift
half a cycle early in a chain of rising-edge flops, so it stays out of the chains.

Setup uncertainty is 3% of each period, hold uncertainty 0.05 ns, and the derates are 5% early
and late on cells and nets.

Speed grades
------------

The block is signed off at two speed grades on one layout. The 150 MHz grade serves converters
at 37.5 MS/s and the 160 MHz grade converters at 40 MS/s, since clk_bf is four times the element
rate. The function, the register map, the identification word and the cycle behaviour of every
port are the same at both grades, so every latency and rate that this specification gives in
clk_bf cycles holds at both. The layout is made with the 160 MHz grade's constraints in both
modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - 150 MHz grade (ns)
     - 160 MHz grade (ns)
     - Setup uncertainty, 150 / 160 (ns)
   * - clk_bf
     - 6.666
     - 6.25
     - 0.20 / 0.19
   * - clk_half
     - 13.332
     - 12.5
     - 0.40 / 0.38
   * - clk_qtr
     - 26.664
     - 25.0
     - 0.80 / 0.75
   * - pclk
     - 20.0
     - 20.0
     - 0.60 / 0.60
   * - scan_clk
     - 40.0
     - 40.0
     - 1.20 / 1.20

Setup uncertainty is 3% of each period, rounded to 0.01 ns. Hold uncertainty (0.05 ns), the
derates and the hold relations between the related clocks are the same at both grades, because
the divided clocks keep their ratios to clk_bf. Both grades' constraints are written from one
source, constraints/generate.py, which sets the periods, the uncertainties and every figure that
follows from the period; the shift mode's constraints are the same at both grades.

Port budgets, and where each comes from:

.. list-table::
   :header-rows: 1

   * - Ports
     - 150 MHz grade
     - 160 MHz grade
     - Source
   * - cnv_data, cnv_valid
     - 1.5 to 10.5 ns after cnv_clk
     - the same
     - the converter's output delay at the pin, a time of that block, which does not scale
   * - beam_data, beam_index, beam_valid
     - 6.7 ns before beam_clk, 0 ns hold
     - the same
     - the framer's setup at the pin, a time of that block
   * - APB3 ports
     - 9.0 ns in and out
     - the same
     - the APB3 master's share of the pclk period, which does not change
   * - scan ports in func
     - 1.67 ns
     - 1.56 ns
     - a quarter of the clk_bf period, the tester's share in shift
   * - pclk to core and core to pclk crossings, rst_n and presetn
     - 6.666 ns, clock latency ignored
     - 6.25 ns
     - one clk_bf period, the bound of each asynchronous crossing
   * - partition reload_data, reload_addr, reload_valid, commit, phase, rst_n
     - 0.1 to 3.3 ns
     - 0.1 to 3.1 ns
     - the top's share, half the clk_bf period rounded down to 0.1 ns, for its clock-to-output and
       the repeated route around the notch; the partition keeps 3.17 and 2.96 ns after the setup
       uncertainty
   * - partition elem_data, elem_valid
     - 0.1 to 4.0 ns
     - 0.1 to 4.0 ns
     - the top's share for cnv_in's registers at the element pins, a time of the top's route that
       does not scale; the partition keeps 2.47 and 2.06 ns to a clk_bf register
   * - partition part_i, part_q, part_beam, part_valid
     - 4.0 ns
     - 4.0 ns
     - the top's share for the route to beam_sum's first register, which does not scale; the
       partition keeps 2.47 and 2.06 ns, of which it needs about 0.6 ns
   * - scan ports in shift, both levels
     - 10 ns
     - 10 ns
     - the tester's budget

The input minimum of the partition ports, 0.1 ns, lies just below the fast-corner clock-to-output
of the launching register at both grades. The framer's sampling edge comes 1.5 clk_bf periods
after the launch of the word, 10.0 ns at 150 MHz and 9.375 ns at 160 MHz, so the 6.7 ns that the
framer needs leaves about 3.3 and 2.7 ns for the beam_out register's clock-to-output and the
route to the pin. The converter's data is valid from 1.5 to 10.5 ns after cnv_clk and cnv_in
captures it a full clk_qtr period later, 26.664 or 25.0 ns, so its window has more than 14 ns to
spare at both grades.

Data flow
---------

Every period carries a sample-valid bit, the cnv_valid that cnv_in captured with the sample.
The datapath acts only in periods that carry a sample: D steps, reads, dwell counts and
beam_valid follow that bit. The description below is for one partition and beam b.

#. Input. On each clk_qtr edge, cnv_in captures cnv_data and cnv_valid.
#. Write. On the next clk_qtr edge, if the sample is valid, part_write writes each element's
   sample from the elem_data port into its RAM at word n[8:1], in the half selected by n[0]
   through the bit mask (n[0] = 0 writes bits 15:0, n[0] = 1 bits 31:16), and n advances. n is
   the sample index modulo 512 and is cleared by rst_n. A fill count f, cleared by rst_n and
   saturating at 512, counts the samples written.
#. Step. In the period P that carries sample n, D(P) = clamp(D(P') + R, D_min, D_max), where
   P' is the previous period with a sample. In the first sample of a point, D takes the
   committed value instead.
#. Read. In beam b's read slot the reader reads one word for each element (below).
#. Interpolate. The taps are x[m−2] to x[m+1] with m = n − floor(D). Farrow interpolates at the
   position n − D, which lies between x[m−1] and x[m].
#. Weight. cweight multiplies by W(b, e).
#. Sum. elem_sum adds the E contributions into the partial beam, which is registered at the
   port with its beam index and valid bit.
#. Transfer. The partial crosses to the top in a clk_bf cycle of its own into beam_sum's first
   register, with no logic between.
#. Output. beam_sum adds the four partials, rounds and saturates. beam_out sends beams 0 and 1
   on a phase-2 clk_half edge and beams 2 and 3 on the following phase-0 edge.

Read slots and the read-after-write rule
----------------------------------------

Beam b's read slot is the clk_bf edge that ends phase b. The read address is presented during
phase b, from registers. Port A writes at the edge that starts phase 0, which is beam 3's read
slot of the period before. Each word is written twice, its low half for an even n and its high
half for the following odd n, and the macro does not resolve a read and a write of one word at
one edge. In func the reader therefore never reads a word at an edge at which port A writes it.
The ram_2p wrapper asserts this rule at every edge in func. In shift no functional read is made.

In period P the newest written sample is n. Beams 0 to 2 read after that write and can read
x[n]. Beam 3 reads at the edge that writes n + 1, and when n is even that write goes into the
word holding x[n]. So beam 3 can rely only on x[n − 1]. The newest tap is x[m + 1] = x[n −
floor(D) + 1], and it must not be newer than x[n − 1] in any beam, which gives floor(D) ≥ 2 and
D_min = 2.0. The earliest read of a sample is one clk_bf period after its write, and for beam 3
it is eight cycles after its first half-write.

The oldest tap is x[n − floor(D) − 2]. At beam 3's read slot, port A writes word (n + 1)[8:1],
which still holds the samples n − 511 and n − 510 when n + 1 is even. The oldest tap must lie
above both, so floor(D) ≤ 507 and D_max = 508 − 2^-16.

Window buffer
-------------

For each beam and element the window holds the three words top − 2, top − 1 and top, where top
= (m + 1)[8:1] is the word of the newest tap, with a valid bit for each. The four taps always
lie in these three words. Between periods with a sample, m advances by 0, 1 or 2, because \|R\| <
1, so top advances by 0 or 1. When it advances the buffer shifts by one word and the new top is
invalid. In each period with a sample the reader reads the highest invalid word of the three that holds
a tap and marks it valid. Word top − 2 holds a tap only when x[m + 1] is in the low half of top,
and reading it otherwise could meet port A's write near D_max. In steady state that is the new top, and after a jump all three are invalid and
the buffer is complete after three periods. When no word is invalid the reader does not read.

A tap x[k] whose age n − k is at least f has not been written since reset and reads as zero.

Reloads and commits
-------------------

The steering engine sends D, R and W for each beam and element into the partition's shadow
registers over the reload bus, and commits a beam in all four partitions in the same period. The
commit applies to the point's first sample.

* D and R take the shadow values at the step of the first sample.
* W takes the shadow value for the first sample. The partition copies it when that sample
  reaches cweight.
* A commit whose integer delay floor(D) differs by more than one from floor(D) of the element's
  last sample before the commit is a jump for that element. The first commit after a beam becomes
  active is a jump for every element. After a jump the element adds zero to that beam in the
  first sample of the point and the two samples after it, while the window refills.
* The steering engine sends no word for a beam from its commit until four periods after it,
  so the shadows are stable until D, R and W are copied.

A beam that is not active adds zero to every partial beam, and its running bank is not
clocked. The first commit makes a beam active, and the disable word makes it inactive
(interface specification, Reload bus).

Register clock gates
--------------------

Registers that load rarely take their clock through a clock gate of their own, so that they draw
no clock power between loads. Each gate is an sg13g2_slgcp_1 behind the ``clock_gate`` wrapper
with scan_en as its test enable, so that every register shifts in shift mode. Each enable is
decoded from registers on the gate's own clock that reset, and it settles a whole cycle before the
edge that the gate passes. A gated register loads at the same edge as it did without the gate, so
no pipeline, latency or register read changes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - Registers
     - Gates
     - Bits behind each gate
     - Opened by
   * - partition shadows (part_ctrl)
     - 60
     - D_FRAC 16, D_INT with the rate sign 10, R_LOW 16, W_I 12, W_Q 12, for one beam and element
     - a reload word in phase 1 or 3 whose beam, element and field select the gate (word_valid
       and word_addr, both registered). BEAM_OFF opens none.
   * - delay RAM read data (ram_2p)
     - 1 a RAM
     - 32
     - read_done, the read enable of the cycle before, because the RAM holds its output between
       reads
   * - calibration table (regs)
     - 36
     - position 16, delay offset 25 or gain 24, for one element
     - a write to that field executing (state EXECUTE, command_write and the field's address). A
       write that waits for the end of a job keeps its gate open and loads when it completes.
   * - command registers (regs)
     - 1
     - command_addr, command_write, command_wdata
     - start, the synchronized request taken in IDLE
   * - CARRIER_RATIO and TRAJ_LO staging (regs)
     - 1 each
     - 16 and 32
     - a write to that register executing

command_addr and command_write reset to zero, because the gate enables of regs decode them. The
root gates and the per-beam bank gates of the partition are unchanged (Clocks, Read slots and the
read-after-write rule). No spare flop is gated, so that a metal-only change can use any of them at
the balanced clock.

Farrow filter
-------------

The taps are a = x[m−2], b = x[m−1], c = x[m] and d = x[m+1], each the I or the Q part. The
position is μ = 4096 − D[15:4], between 1 and 4096, in units of 2^-12 from x[m−1]. With ``>>>``
an arithmetic shift right (rounding toward minus infinity):

.. code-block:: text

   k0 = 6b
   k1 = −2a − 3b + 6c − d
   k2 = 3a − 6b + 3c
   k3 = −a + 3b − 3c + d
   h2 = k2 + ((k3 · μ) >>> 12)
   h1 = k1 + ((h2 · μ) >>> 12)
   y6 = k0 + ((h1 · μ) >>> 12)

This is six times the cubic Lagrange interpolation through the four taps, in Horner form. At μ =
4096 it gives y6 = 6c. The Lagrange weights at μ in [0, 1] add in magnitude to at most 1.25, so
\|y6\| stays below 970 and 14 bits hold every intermediate value exactly. The gain of 6 is kept,
and the output scaling absorbs it.

Complex weight and sums
-----------------------

For element e with weight W = (wI, wQ) and Farrow outputs (yI, yQ):

.. code-block:: text

   cI = (yI · wI − yQ · wQ) >>> 9
   cQ = (yI · wQ + yQ · wI) >>> 9
   partial = sum over the E elements of (cI, cQ)          (18 bits each)
   beam = sat16((sum over the four partials + 2) >>> 2)   (I and Q each)

sat16 limits to −32768 and 32767. A contribution stays below 7,800 in magnitude, so the 18-bit
partial cannot overflow for E up to 5, and only the beam sum can saturate. At E = 3 a partial
stays below 23,400 and the beam is the mean of four partials, so sat16 never acts. The limit
that a large gain and taper reach is sat12 of the weights, which WEIGHT_ERR reports (Steering
engine).

Steering engine
---------------

Each trajectory RAM entry is one point of its beam's trajectory. For beam b, entry T and element
g with position (x, y), delay offset O and gain G = (gI, gQ) from the calibration table, and the
carrier ratio ρ (interface specification, Register map), the engine computes:

.. code-block:: text

   geo   = x · sx + y · sy                       (units 2^-10 sample)
   Draw  = O + geo · 64                          (units 2^-16 sample)
   D     = clamp(Draw, D_min, D_max)
   R     = x · rx + y · ry                       (units 2^-16 sample per sample)
   Dend  = Draw + R · dwell
   phase = ((ρ · geo) >>> 6) mod 1024            (units 2^-10 cycle)
   C, S  = COS[phase], SIN[phase]
   tI    = (gI · C + gQ · S) >>> 11
   tQ    = (gQ · C − gI · S) >>> 11
   wI    = sat12((tI · taper) >>> 7)
   wQ    = sat12((tQ · taper) >>> 7)
   drift = |R| · dwell · ρ                       (units 2^-22 cycle)

COS[k] = floor(2047 · cos(2πk/1024) + 0.5) and SIN[k] = floor(2047 · sin(2πk/1024) + 0.5). The
rotation C − jS is exp(−j2π · ρ · geo), the carrier phase of the geometric delay, which a delay
of the down-converted samples alone does not restore. sat12 limits to −2048 and 2047. dwell is
the point's effective dwell, the dwell as run (Minimum dwell). The point sets the beam's flags as
follows.

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when, for any element
   * - RANGE_ERR
     - Draw or Dend lies outside [D_min, D_max]
   * - WEIGHT_ERR
     - (tI · taper) >>> 7 or (tQ · taper) >>> 7 lies outside [−2048, 2047], so sat12 limits wI
       or wQ
   * - PHASE_ERR
     - drift exceeds 2^18, a sixteenth of a cycle of carrier phase over the dwell
   * - DWELL_ERR
     - the entry's dwell is below the minimum dwell

Each job finds the flags of its point and reports them for its beam. RANGE_ERR and WEIGHT_ERR are
kept in job-wide bits, which steer clears at the job's start and sets for every valid element
that meets the condition. WEIGHT_ERR is taken in the taper stage from the tapered value before
sat12, wI at the phase-0 edge and wQ at the following phase-2 edge of each valid element. Counted
in clk_half edges from the phase-2 edge that starts the job, both bits and the short-dwell bit
are copied to the flag logic at edge 8E + 9, with the job's last word, and the flag logic then
computes drift bit-serially. At edge 8E + 26, a phase-2 edge, it launches a set pulse one
clk_half cycle long for each flag that the point sets, on the job's beam only. The pulse may fall
inside the next job. regs ORs each pulse into the flag's sticky bit in STATUS at every clk_bf
edge, and setting wins over a write that clears the bit (interface specification, Register map).
rst_n clears every flag. A job cut short by a disable does not end and reports nothing, and its
bits are cleared at the next job's start.

A job judges its point over the dwell known at its start, the entry's dwell raised to MIN_DWELL
for the beams enabled then. It also keeps RANGE_ERR and PHASE_ERR over each larger MIN_DWELL
that the request for the next point's job can raise the point to. When that request raises the
dwell (Minimum dwell), it sets DWELL_ERR, and RANGE_ERR and PHASE_ERR where the raised dwell
meets their condition, with a pulse launched at the phase-2 edge at which the request reaches
the engine. If the point's job has not reported by then, RANGE_ERR and PHASE_ERR over the raised
dwell are pulsed with that job's own flags at edge 8E + 26 instead.

The points of a beam run from entry 0 upward. After an entry with LAST set, the beam continues
with entry 0. A point lasts its effective dwell (Minimum dwell) in samples, counted only in
periods with a sample.

Minimum dwell
-------------

A reload job loads one point of one beam into the shadows of all four partitions. It reads the
entry, computes the 4E elements one period each, and sends five words for each element over
that element's partition bus. A job ends at most J = 4E + 8 periods after it starts. A job is
requested four periods after the beam's commit, and the engine serves requests one at a time in
the order they arrive, the lower beam first among requests of one period. An idle engine starts a
requested job at the phase-2 edge one period after the request. With N beams enabled a job may
wait for N − 1 others, and the commit needs two periods of lead, so the minimum dwell is

.. code-block:: text

   MIN_DWELL = N · (4E + 8) + 8 samples      (88 for four beams and E = 3)

N is the larger of the number of beams enabled when the point's own job starts and the number
enabled when the beam's request for the next point's job reaches the engine, a few periods after
the point commits. A dwell below the minimum for either count is run as MIN_DWELL and sets
DWELL_ERR. The dwell as run is the point's effective dwell, and the delay keeps the slope that
the job computed through it.

A newly enabled beam requests its first job at the first phase-2 edge at least three clk_bf
cycles after its CTRL write is done. Its first point commits at the first sample after its job
has ended, and START_SAMPLE records that sample.

Latency
-------

Latency is counted in clk_bf cycles from the clk_qtr edge at which cnv_in captures x[n] to the
clk_half edge that launches the first beam sample with x[n] as its newest tap, at D_min and for
the worst beam (beam 3).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - cnv_in register to the RAM write edge
     - 4
   * - write edge to beam 3's read slot, past the second half-write
     - 8
   * - B_DOUT register
     - 1
   * - window register and tap select
     - 1
   * - Farrow, coefficients and three Horner stages
     - 7
   * - complex weight
     - 3
   * - element sum and port register
     - 2
   * - transfer to the top
     - 1
   * - beam sum, rounding and saturation
     - 2
   * - pairing and clk_half output register
     - 3
   * - total
     - 32

The total must not exceed the specification's limit of 40, and stages may move between steps
only while it stays at 36 or less.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Release
     - Minimum low time
   * - rst_n
     - datapath, partitions, steering engine, registers, calibration, both sides of the APB
       handshake; stops clk_half, clk_qtr, cnv_clk and beam_clk
     - synchronized to clk_bf, core released at the edge that starts phase 3, so clk_bf,
       clk_half and clk_qtr all run their first edge out of reset at the next phase 0
     - 80 ns
   * - presetn
     - APB slave and both sides of the handshake; the core keeps running with its configuration
     - synchronized to pclk
     - 80 ns

rst_n and presetn are each sampled at every rising edge of their own clock by a two-register
synchronizer, so each reset asserts as well as releases in step with its clock. The core, the
partitions and the phase counter are cleared at the third rising clk_bf edge after rst_n falls,
and cnv_clk and beam_clk are held low from the second. presetn clears the APB slave at the second
rising pclk edge after it falls. The registers that drive the RAMs and the APB handshake
therefore change only at clock edges, and an access that rst_n cuts changes no trajectory entry
other than its own, which keeps its old value or takes the new one. clk_bf must run for at least
three cycles while rst_n is low, and pclk for at least two while presetn is low. A reset of one
domain reaches the other through a two-register synchronizer, which needs the reset held over at
least two pclk edges plus one for the sampling uncertainty, 60 ns, and the clear of the handshake
needs one more pclk edge. 80 ns (four pclk periods, twelve clk_bf periods) covers that and the
core's two-stage synchronizer and phase alignment, which take at most six clk_bf cycles. The
trajectory RAMs and the delay RAMs are not cleared. The fill count marks the old samples, and the
trajectory RAMs keep their points.

No port accepts a transfer while the logic behind it is in reset. cnv_in ignores cnv_valid while
the core is in reset, and the APB slave answers PSLVERR (interface specification, Resets and the
APB handshake).

Bus error
---------

From release 1.3 the APB slave answers PSLVERR for every access to an address that the register
map does not list (interface specification, Register map). The decode sits in apb_slave alone, on
pclk. It reads the held access address (access_addr), which is loaded when the access is launched
to the core and kept until the acknowledge, so it has a whole access to settle. At the pclk edge
that finishes a request (state REQUEST, the synchronized acknowledge high and the core out of
reset), error_state takes the decode's result, where it used to keep its value (low). The access
still goes to the core, which reads zero and writes nothing at such an address, so the access
cycles, the crossings and the core are unchanged, and no flop, port, clock, mode or constraint is
added. The refusals during and after a reset set error_state as before. Release 1.2 and earlier
answer PSLVERR low there.

Release 1.3 carried the change by spare cells and metal alone on release 1.2's routed top (Spare
cells), with 25 spare gates for the decode and its join to error_state and a move of revision bit
0 from its tielo to its tiehi (Revision tie cells). Its patch of the sources is the RTL of main
from release 1.4 on, where synthesis maps the decode afresh.

Floorplan
---------

The outline is an L around the converter block in the south-west corner. Starting utilization
is measured at the floorplan on the synthesized netlist before scan replacement, as cell area
plus RAM area over the core area, and is 62% in the partitions.

The partition holds E RAMs of 702.83 µm by 136.97 µm in two rows, with their pin edges toward
a central logic band, and each element's logic sits at its RAM's pins. The port edge lies behind
the row nearest to it, and no wire crosses a RAM below Metal5, so that row leaves a window of at
least 100 µm between its two RAMs, and every port lies in that window. This fixes the
partition's width at 2 · 702.83 + 100 ≈ 1,510 µm. At E = 3 the row at the port edge holds two RAMs
with the window between them, and the far row holds one. The height follows from the cell area at
62%.

The top uses the plan's fallback arrangement. u_part0, u_part1 and u_part3 stand in the north row,
all three with their port edges south, and u_part3 takes the north-east corner above the notch's
east edge. u_part2 is mirrored (MX) at the die's south-east corner, so that its port edge faces
north. The top region lies between u_part2 and u_part3, 20 µm from each, and both port windows
open into it. It holds clk_rst, apb_slave, regs, steer with the four trajectory RAMs, cnv_in for
elements 6 to 11, beam_sum and beam_out. A first arrangement with the top region in the north-east
corner above u_part3 left every bus between u_part0, u_part1 and the top region one 40 µm column
to pass, and global routing overflowed by 21,302 tracks there.

The channel between the north row and the notch is 80 µm. It holds cnv_in's registers for
elements 0 to 5 in a fence in front of each port window, at the converter pins, and carries
u_part0's and u_part1's other ports east into the top region. At 60 µm its horizontal layers could
not take these 166 nets beside the register and repeater pins. The 40 µm gap between u_part1 and
u_part3 brings the APB, clock and reset pins of the north edge down to the top region, two pins
to each position, one on Metal2 and one on Metal4. The 20 µm gap between u_part0 and u_part1
faces no port and holds no cells. The 40 µm gap between the notch's east edge and the east column
carries elements 6 to 11 into the top region.

The trajectory RAMs are wider than half a partition, so they stand in one stack along the top
region's east edge, in two pairs whose pin edges face a 75.6 µm logic band, with 40 µm kept clear
above and below the stack. The buses from u_part3's and u_part2's port windows turn west through
these clearances. The beam pins lie on the east edge below the stack and the scan pins above it.
beam_sum's registers are held in a box in the middle of the top region, where the partial beams of
all four partitions meet. The region's height is the larger of its cell and RAM area at 62% and
the RAM stack with its clearances.

.. list-table:: Outline at 62% starting utilization, at E = 3
   :header-rows: 1

   * - Region
     - Size
   * - partition
     - 1,510.08 µm by 876.96 µm
   * - top region
     - 1,510.08 µm by 729.00 µm
   * - die, bounding box
     - 4,598.40 µm by 2,536.38 µm
   * - notch
     - 3,044.16 µm by 1,572.48 µm
   * - L
     - 6.876 mm², against the limit of 7 mm²

The partition's rows keep 1.89 µm from its north and south edges, so that no supply via of the
rails crosses its outline and the abstract leaves its edge pins open to the top's router.

Partitions route Metal1 to Metal5. Their grid has Metal1 rails, Metal5 straps (also across the
RAMs' Metal4 supply pins) and TopMetal1 straps, which are the partition's supply pins. The top
routes signals up to TopMetal1 and keeps TopMetal2 for its straps, which join the partitions'
TopMetal1 pins. The static drop is split as 2.0% inside a partition and 1.0% in the top.

Metal1 and Metal5 both run horizontally in SG13G2, so a Metal5 strap could meet a rail only by
lying on it, and the grid generator would join the two with via metal along the whole rail,
which closes Metal2 to Metal4 there. The core's Metal5 straps therefore stand between two rails
and join the TopMetal1 straps alone, and every rail reaches each TopMetal1 strap that it crosses
through a via stack. A core strap is centred on the Metal5 track 1.68 µm above a row edge. At
1.0 µm it is the widest strap that the kit's 0.24 µm spacing for wide Metal5 lets close only
three tracks (its own and one on each side), and it still holds a row of TopVia1 cuts. At the
TopMetal1 pitch of 75.6 µm the VDD and VSS straps take 6 of every 180 Metal5 tracks, which is
3.3% of the layer over the logic.

.. list-table:: Partition grid (VDD and VSS alternate at half the pitch)
   :header-rows: 1

   * - Layer
     - Wires
     - Width (µm)
     - Pitch (µm)
   * - Metal1
     - rails on the row edges
     - 0.44
     - 7.56
   * - Metal5
     - straps over the core, between rails
     - 1.0
     - 75.6
   * - Metal5
     - straps across the RAMs' Metal4 supply pins
     - 1.6
     - 20.16
   * - TopMetal1
     - straps, the partition's supply pins
     - 2.2
     - 75.6

Clock trees
-----------

Inside a partition one tree serves clk_bf and one clk_qtr, with at most eight sinks on a leaf
because of the kit's fanout limit. The clk_qtr tree is small and would reach its sinks about
0.66 ns before the clk_bf tree, so buffers at its root bring its mean register arrival to that of
clk_bf, because the two clocks meet at every RAM and at the registers between them.

At the top each partition clock pin is driven by a clock buffer of its own in the channel in front
of the pin. The trees are built from the root gates to these taps and to the top's registers and
RAMs, and the nets from the taps to the pins are left to the partitions, whose timing views give
the tree their insertion delay (about 1.05 ns at the slow corner). The partitions' registers and
the top's thus meet at one arrival. In shift mode scan_clk drives the pclk tree and the core
trees together through the root muxes, so the pclk tree is delayed after its root mux to the
core tree's mean arrival. The registers that make cnv_clk and beam_clk stand at their ports, and
the beam_clk register's inverter stands beside it at a leaf of the clk_bf tree.

.. list-table:: Flat figures of the release layout (project timing scripts, sign-off's extraction of each corner)
   :header-rows: 1

   * - Figure
     - Limit
     - Slow corner
     - Fast corner
   * - skew within clk_bf, clk_half and clk_qtr
     - 0.6 ns
     - 0.378, 0.180 and 0.306 ns
     - 0.156, 0.097 and 0.194 ns
   * - skew between clk_bf and clk_half, and clk_bf and clk_qtr
     - 0.6 ns
     - 0.378 and 0.378 ns
     - 0.156 and 0.194 ns
   * - insertion of clk_bf, clk_half and clk_qtr
     - 5.1 ns
     - 2.854 ns at most
     - 1.243 ns at most

Spare cells
-----------

Release 1.2 is a new layout of both levels with the function of release 1.1, built so that a later
change can be made in the metal layers alone. Both levels carry spare cells in groups. A flow stage
between global placement and the scan stitching places the groups at legal sites and fixes them
there, so the distance from a cell to its nearest spare is measured as placed and does not change
in the later stages.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 12 22 8 58

   * - Type
     - Cell
     - Count
     - Inputs
   * - sdfrbpq
     - sg13g2_sdfrbpq_1
     - 2
     - D on lo0, RESET_B on hi0, SCE on scan_en, SCD in a scan chain, CLK on a clock tree
   * - nand2
     - sg13g2_nand2_2
     - 2
     - lo0
   * - nor2
     - sg13g2_nor2_2
     - 2
     - hi0
   * - inv
     - sg13g2_inv_2
     - 1
     - lo0
   * - buf
     - sg13g2_buf_2
     - 1
     - lo0
   * - mux2
     - sg13g2_mux2_1
     - 1
     - lo1
   * - xor2
     - sg13g2_xor2_1
     - 1
     - lo1
   * - a21oi
     - sg13g2_a21oi_1
     - 1
     - A1 and A2 on lo1, B1 on hi1
   * - o21ai
     - sg13g2_o21ai_1
     - 1
     - hi1
   * - tielo
     - sg13g2_tielo
     - 2
     - none, drive lo0 and lo1
   * - tiehi
     - sg13g2_tiehi
     - 2
     - none, drive hi0 and hi1

The 16 cells take 70.56 µm of row and 266.7 µm². A group has two tie cells of each value, because
its 25 tied inputs would put more than eight loads on a single tie cell of either value, against
the kit's fanout limit of 8. Each of the four tie nets has at most eight loads. The gate outputs
are left open. The gates, the tie cells and the tie nets are dont_touch, so that repair never
sizes, moves or removes them.

.. list-table:: Shapes of a group
   :header-rows: 1
   :widths: 10 20 70

   * - Rows
     - Longest row
     - Use
   * - 4
     - 18.72 µm
     - the compact shape, which also fits the 40 µm channel between u_part1 and u_part3
   * - 2
     - 37.44 µm
     - stretches of free rows only two or three rows high

The script takes the shape whose free site lies nearest to the group's target point, and keeps
1.92 µm of free row at both ends of every row of a group. Free sites are the rows less the halos
of the RAMs and partitions, which are cut from the rows, and less the hard blockages. At the top
the fences of cnv_in's and beam_sum's registers are also excluded, and the notch lies outside the
core rows.

Reach. Every functional cell of a level, the channel cells at the top included, must lie within
150 µm (Manhattan, centre to centre) of a spare of each type. The placement script works on target
points instead of cells: a point every 12 µm along the middle of every second row, over all free
rows, fenced regions included. Away from the ends of a free stretch a cell's centre lies within
10 µm of a target (6 µm along the row and one row of 3.78 µm across it), so the script asks for
140 µm from every target. The floorplan check measures the rule itself, from every functional cell
of the layout.

The groups first stand on a staggered grid, with points 230 µm apart along x in grid rows 115 µm
apart and every second row offset by half a pitch. The diamonds of 115 µm radius around these
points tile the plane, so every point of a level lies within 115 µm of a grid point, and one grid
point serves 230 × 115 = 26,450 µm². The partition's core of 1,315,219 µm² therefore takes about 50
of them. The remaining 25 µm of the 140 µm is left for the distance from a group's centre to its
cells and for the group's move to the nearest free site. A grid point whose nearest free site lies
more than 57.5 µm away, such as one over a RAM, gets no group. The script then adds a group at the
worst target until every target lies within 140 µm of a cell of each type, so the count follows
from the reach. At the top the targets and groups cover every free row, the channels included,
because repair and clock buffers can be placed anywhere along them.

Clocks and chains. Each spare flop takes the clock tree of most of the eight functional scan flops
nearest to it at global placement. The script walks back from such a register's clock pin through
the clock gates of functional enables, so that the spare flop runs free, and connects the spare
flop's CLK to the net where the walk stops: a port, a root mux, a divider's output or the output of
a root gate whose enable is constant. At the top that puts the clk_bf spare flops behind the root
gate g_bf with every functional clk_bf register, and never on the net that the three root gates
share. The tree builder then places the flop like any other sink, so a later use of
it needs no new clock branch. The spare flops carry no dont_touch, which would stop the tree
builder, and the flow removes no cell whose name starts with ``spare_``. They are stitched into
the chains by clock domain and location like every scan flop, so every pattern shifts through
them, and a later use leaves the chain intact. Detailed placement can move registers by tens of
µm, so after it the top judges each spare flop again. A spare flop whose tree clocks fewer than two
of its eight nearest functional scan flops moves to the tree of most of them, and leaves its chain
for the chain of its nearest register on that tree, behind that register, so that no chain gains
a change of tree. The chains' lengths then differ by up to three flops.

.. list-table:: Spare groups of the release 1.2 layout (flow logs of the spare and stitching stages of the release 1.2 run)
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - dbf_part
     - dbf_top
   * - groups on the grid
     - 47
     - 82
   * - groups added at the worst target
     - 8
     - 13
   * - groups
     - 55
     - 95, about 56 in the top region, 27 in the channel along the notch's north edge and 12 in
       the 40 µm east channel
   * - worst target, to a spare of each type
     - 132.1 µm
     - 133.6 µm
   * - spare area
     - 14,670 µm², 1.1% of the core and 2.4% of the cell area at the spare stage
     - 25,340 µm², 7.1% of the cell area at the spare stage
   * - groups by the clock of their flops
     - clk_bf 55
     - clk_half 57, clk_qtr 18, clk_bf 16, pclk 4
   * - scan chains, release 1.1's in parentheses
     - 1,274, 1,274, 1,274 and 1,275 flops (1,246 to 1,247)
     - 772 flops each (724 to 725)

All 20 chains hold 23,476 flops, of which 630 are spare flops. The partition's chain 3 ends with
the 20 clk_qtr registers. The top's chain 0 starts with the 99 pclk registers, of which 8 are spare
flops. Each level keeps its lockup latches at the changes of clock tree, one in each partition and
three at the top.

.. list-table:: Names
   :header-rows: 1
   :widths: 25 75

   * - Object
     - Name
   * - spare cell
     - ``spare_<level>_g<NNN>_<type>_<index>``, for example ``spare_top_g048_sdfrbpq_1``
   * - tie net
     - ``spare_<level>_g<NNN>_lo0``, ``_hi0``, ``_lo1`` and ``_hi1``

level is ``part`` or ``top``, NNN numbers the groups from 000 in the order of placement, type is
that of the group table, and index counts from 0 within the type.

Revision tie cells
------------------

ID[7:0] holds the revision (interface specification, Register map). Each bit comes from an
instance of ``revision_bit``, ``u_regs.g_revision[b].u_bit``, which holds a tiehi ``u_high`` and a
tielo ``u_low``. The cell of the bit's value drives the read path, and the output of the other is
open. The read path reads the tie cell's net, so synthesis cannot fold the revision into
constants. The flow places each pair side by side where global placement put the driving cell,
next to the read path, and both cells are fixed and dont_touch. A metal-only change flips a bit by
moving the read path's pin from one cell to the other.

Reserved partition ports
------------------------

Every other partition output is in use, so a metal-only change could carry no new signal between a
partition and the top without reserved ports. dbf_part has four each way, spare_in[3:0] and
spare_out[3:0], after scan_out in the port window. They are not buffered.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - Inside dbf_part
     - At the top
   * - spare_in[k]
     - read by nothing
     - held low by its own tielo ``g_spare_in[p].g_bit[k].u_tie.g_low.u_cell``, placed next to the
       pin of partition p
   * - spare_out[k]
     - held low by its own tielo ``g_spare_out[k].u_tie.g_low.u_cell``, placed next to the pin
     - left open

The tie cells and their nets are fixed and dont_touch. The partition's sign-off configuration lists
spare_in as unread inputs and spare_out as constant outputs, with the reason. With the reserved
ports the window holds 139 pins, which at the site pitch of 0.48 µm span 66.24 µm of its
100.58 µm, and the partition's outline is unchanged.

RTL freeze
----------

The RTL was frozen at commit 40187bd, which gated the partitions' scan outputs with scan_mode.
The outline above is the one that 62% starting utilization gives on that RTL at E = 3. One change
followed, with design-review finding R18 as its reason: the beam_clk register takes the inverted
clk_bf through a clock inverter wrapper (commit 6769edb). It touches the top alone, and the
equivalence of both levels' final netlists with the RTL and every bench run pass on it.
Release 1.2 takes release 1.1's STATUS.WEIGHT_ERR into the RTL and adds the reserved partition
ports and the revision tie cells, and the outline of both levels stays as frozen. Release 1.3's bus error was
a patch of apb_slave and of the revision, applied to a copy of the sources at commit 9e537d3. From
release 1.4 on it is the RTL of main, and the outline of both levels stays as frozen.
