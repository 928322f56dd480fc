Benchwork-DBF integration notes
===============================

Benchwork-DBF is delivered as the hard block ``dbf_top``, an L-shaped outline that wraps the
converter block in the south-west corner of the tile chip. At E = 3 it takes 12 element streams
from the converter block across the two inner edges of the notch, sends four beams from its east
edge across the die to the link framer, and has its clock, reset and APB pins on the north edge.
The four partitions inside are one hardened block placed four times, and the chip sees only the
top's pins. Every figure in these notes comes from the release run of release 1.0, ``make
signoff`` on a clean checkout, with the partition signed off at commit 81729e7 and the top at
commit 1c28348 on the same partition layout, and from the project's scripts on that run's output
(runs/closure.rst), except where a later release is named. Release 1.1 adds STATUS.WEIGHT_ERR as
an ECO on release 1.0's top (runs/eco.rst). It changes no pin, clock, mode, reset or constraint,
and the partition is release 1.0's. Release 1.2 is a new layout of both levels with release 1.1's
function, built to take later changes in the metal layers alone. It adds spare cells to both
levels, four reserved ports each way to the partition and revision 0x02 in ID, and changes no pin
of dbf_top, clock, mode, reset, constraint or outline. Its scan chains and spare cells are given
below with the figures of the release 1.2 run. Release 1.3 is a metal-only change of release 1.2's
top that answers PSLVERR on unmapped addresses and reads revision 0x03 (Release 1.3 below).
Release 1.4 is a new layout of both levels with release 1.3's function at lower power (Release 1.4
below). Release 1.5 is a new layout of both levels with release 1.4's function, signed off at 150
and at 160 MHz (Release 1.5 below).

Outline and pins
----------------

The top uses the fallback floorplan of the specification (Floorplan). u_part0, u_part1 and
u_part3 stand in the north row, u_part2 is mirrored at the south-east corner, and the top region
lies between u_part2 and u_part3. The origin is the south-west corner of the bounding box, which
is also the south-west corner of the notch.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Region
     - Size
   * - bounding box
     - 4,597.92 µm by 2,543.94 µm
   * - notch, for the converter block
     - 3,044.16 µm by 1,576.26 µm
   * - L
     - 6.898 mm²
   * - partition
     - 1,510.08 µm by 880.74 µm

.. list-table:: Signal pins by edge
   :header-rows: 1
   :widths: 22 30 28 20

   * - Edge
     - Pins
     - Position (µm)
     - Layers
   * - north
     - clk_bf, rst_n, pclk, presetn and the APB signals
     - x 3,053.76 to 3,073.92
     - Metal2, Metal4
   * - east, below the trajectory RAMs
     - beam_data, beam_index, beam_valid, beam_clk
     - y 904.26 to 932.40
     - Metal3, Metal5
   * - east, above the trajectory RAMs
     - scan_clk, scan_mode, scan_en, scan_in, scan_out
     - y 1,617.00 to 1,634.64
     - Metal3, Metal5
   * - notch, north edge
     - cnv_data for elements 0 to 5
     - x 727.68 to 2,280.48
     - Metal2, Metal4
   * - notch, east edge
     - cnv_data for elements 6 to 11, cnv_valid, cnv_clk
     - y 908.88 to 1,572.06
     - Metal3, Metal5

The north pins stand in the 40 µm gap between u_part1 and u_part3, two pins to a position (one on
Metal2 and one on Metal4) at a pitch of 0.48 µm. The east and notch-east pins alternate between
Metal3 and Metal5 at a pitch of 0.42 µm. The notch pins are described under Converter abstract
and pin order.

Clocks
------

The chip provides three clocks. The block divides clk_bf into clk_half and clk_qtr with its own
clock gates, and it forwards a clock to the converter block and one to the framer.

.. list-table:: Clocks to provide
   :header-rows: 1
   :widths: 14 18 30 38

   * - Pin
     - Frequency
     - Source
     - Relation
   * - clk_bf
     - 150 MHz
     - the chip's sample-clock pad
     - master of every functional clock of the block
   * - pclk
     - 50 MHz
     - the chip's APB clock
     - asynchronous to clk_bf
   * - scan_clk
     - 25 MHz
     - the tester
     - used only in shift, where it replaces clk_bf and pclk

.. list-table:: Forwarded clocks
   :header-rows: 1
   :widths: 14 14 36 36

   * - Pin
     - Frequency
     - Waveform
     - Used by
   * - cnv_clk
     - 37.5 MHz
     - high in phases 0 and 1, rising one clock-to-output delay after each clk_qtr edge
     - the converter, which launches on its rising edge
   * - beam_clk
     - 75 MHz
     - rising at the falling clk_bf edge in the middle of phases 1 and 3, falling at the one in
       the middle of phases 2 and 0
     - the framer, which samples on its rising edge

Both are held low while rst_n holds the block in reset (the specification, Resets). After rst_n
beam_clk rises first, in the middle of phase 3, and cnv_clk rises half a clk_bf cycle later with
the first clk_qtr edge. The registers that make them stand at their ports, and the beam_clk
register takes clk_bf through an inverter. The block's functional constraints give each forwarded
clock as a generated clock on its pin, and the port budgets of the converter and the framer count
from those pins.

The falling clk_bf edge places beam_clk's rising edge about 10 ns after the launch of the word that
it samples and 3.3 ns before the next launch. clk_half and clk_qtr are pulses one clk_bf high
phase wide, and clk_qtr clocks the write ports of the delay RAMs. The chip must therefore deliver
clk_bf at a duty cycle between 40% and 60%. At those bounds the framer's sampling edge moves by
0.67 ns against windows of about 3 ns on either side, and the narrowest clk_qtr pulse of 2.7 ns
stays far above the RAMs' 0.4 ns minimum pulse width.

Each partition clock pin is driven by a clock buffer (sg13g2_buf_16) of its own in the channel in
front of the pin. The top's trees end at these buffers and at the top's registers and RAMs, and
count the insertion inside each partition from the partition's timing view, so the registers of
both levels meet at one arrival. In shift scan_clk drives the pclk tree and the core trees
together, so the pclk tree is delayed after its root mux to the core tree's mean arrival.

.. list-table:: Clock figures of both levels, flat, from sign-off's parasitics of each corner (project timing scripts, release run)
   :header-rows: 1
   :widths: 40 18 21 21

   * - Figure
     - Limit
     - Slow corner
     - Fast corner
   * - skew within clk_bf, clk_half, clk_qtr
     - 0.6 ns
     - 0.378, 0.180, 0.306 ns
     - 0.156, 0.097, 0.194 ns
   * - skew from clk_bf to clk_half, to clk_qtr
     - 0.6 ns
     - 0.378, 0.378 ns
     - 0.156, 0.194 ns
   * - insertion from the clk_bf pin, largest of the three clocks
     - 5.1 ns
     - 2.854 ns
     - 1.243 ns

Converter block
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - Pin
     - Dir
     - Width
     - Function
   * - cnv_data
     - in
     - 192
     - element g's sample on cnv_data[16g+15:16g] as {Q[7:0], I[7:0]}, two's complement
   * - cnv_valid
     - in
     - 1
     - the sample period carries a sample
   * - cnv_clk
     - out
     - 1
     - clock of the converter block's output register

The converter launches cnv_data and cnv_valid from the rising edge of cnv_clk, and cnv_in
captures them at the next clk_qtr edge, a full clk_qtr period later. The converter may hold
cnv_valid low in any period, and the block then writes nothing, steps no delay and sends the
period's beam words with beam_valid low. cnv_valid is ignored while the core is in reset.

The converter's outputs must change no earlier than 1.5 ns and settle no later than 10.5 ns
after the rising edge of cnv_clk at the block's cnv_clk pin. The window counts the converter's
own clock insertion, its output register and the wires across the notch. The functional
constraints time the inputs against the generated clock on the cnv_clk pin with exactly these
figures, so a chip-level timer that reads the block's views and constraints times the interface
as the block does.

.. list-table:: What cnv_in accepts, after the rising edge of cnv_clk at its pin (release run)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Edge of the window
     - Converter's budget
     - Slow corner
     - Fast corner
   * - earliest change that cnv_in tolerates
     - 1.5 ns
     - from −1.563 ns
     - from −0.523 ns
   * - latest arrival that cnv_in accepts
     - 10.5 ns
     - up to +23.816 ns
     - up to +25.609 ns

Framer
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - Pin
     - Dir
     - Width
     - Function
   * - beam_data
     - out
     - 64
     - two beam samples, each as {Q[15:0], I[15:0]}
   * - beam_index
     - out
     - 2
     - beam of beam_data[31:0]
   * - beam_valid
     - out
     - 1
     - the words carry a sample
   * - beam_clk
     - out
     - 1
     - clock of the framer's input registers

beam_out launches one word on every clk_half edge, and the two words of one sample go out on
consecutive edges.

.. list-table:: Pairing of beam words
   :header-rows: 1
   :widths: 14 18 18 50

   * - beam_index
     - beam_data[31:0]
     - beam_data[63:32]
     - Launched on
   * - 0
     - beam 0
     - beam 1
     - the clk_half edge that starts phase 2
   * - 2
     - beam 2
     - beam 3
     - the next clk_half edge, which starts phase 0

While cnv_valid is high in every period the stream carries two beam samples in every clk_half
cycle. The block has no stall input, so the framer must take every word. beam_valid is high with
both words of a sample and low with both words of a period without a sample, whose data is zero.
A beam that is not enabled sends zero with beam_valid high. While the core is in reset every beam
output and beam_clk are low. At the smallest delay a sample captured by cnv_in is the newest tap
of a beam word at most 32 clk_bf cycles later (the specification, Latency), and the programmed
delay of a beam adds to that.

The framer samples each word on the rising edge of beam_clk in the phase after its launch. It
needs the word 6.7 ns before that edge at the block's pins, for the wires across the die and its
own setup, and nothing after it. The functional constraints time the beam outputs against the
generated clock on the beam_clk pin with exactly these figures.

.. list-table:: Beam outputs at their pins, against the rising edge of beam_clk at its pin (release run)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Edge of the window
     - Framer's budget
     - Slow corner
     - Fast corner
   * - last output settles before the edge
     - 6.7 ns
     - 9.547 ns
     - 9.853 ns
   * - first output changes after the edge
     - 0 ns
     - 2.924 ns
     - 3.142 ns

APB
---

The APB3 slave has a 12-bit byte address and 32-bit data on pclk, with budgets of 9 ns in and
out against the mean clock arrival at apb_slave. Every access passes to the core and back
through synchronizers, so PREADY stays low for several pclk cycles, and the count is not fixed.
While the core is in reset, and after either reset until both sides of the handshake are idle,
every access completes in its first access cycle with PSLVERR and has no effect. The master
repeats such an access. From release 1.3 an access to an address that the register map does not
list also ends with PSLVERR, after the usual access cycles, and has no effect, so the chip's
bus-error logging sees a mistyped address. Release 1.2 and earlier answer it with PSLVERR low. The register map and the outcome of accesses that meet other requests
are given in the interface specification (Register map, Requests on one resource).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 38

   * - Reset
     - Clears
     - Minimum low time
     - Release
   * - rst_n
     - the datapath, the steering engine, the registers and calibration, both sides of the APB
       handshake, and it stops the divided and forwarded clocks
     - 80 ns
     - synchronized to clk_bf, the core leaves reset at the edge that starts phase 3, and the
       divided clocks restart at the next phase 0
   * - presetn
     - the APB slave and both sides of the handshake, while the core runs on with its
       configuration
     - 80 ns
     - synchronized to pclk

Each reset is sampled by a synchronizer on its own clock, so it asserts as well as releases at a
clock edge (the specification, Resets). The resets can be asserted alone, together or in either
order. clk_bf and pclk must run while either reset is low, because each reset is carried into the
other domain by a synchronizer and the minimum length counts their edges. Outside the resets pclk
may stop between accesses. rst_n leaves the trajectory RAMs as they were, so after it the
software must write the calibration, CARRIER_RATIO and CTRL again but may keep the trajectories,
apart from an entry whose write rst_n cut. What presetn does to an access under way is given in
the interface specification (Resets and the APB handshake).

In shift the reset synchronizers' outputs are held inactive, so rst_n and presetn do not act.
Shifting leaves every register and the contents of the delay and trajectory RAMs arbitrary,
because the RAMs are clocked and written from that state. Both resets must be asserted for their
minimum lengths before the block returns to func, and the trajectories must then be written
again.

A start-up sequence that follows these rules:

#. Run clk_bf and pclk, hold scan_mode and scan_en low, and hold rst_n and presetn low for at
   least 80 ns.
#. Release both resets and read ID (0x44424603) until it answers without PSLVERR.
#. Write the calibration registers of every element, CARRIER_RATIO and the trajectory entries
   of each beam.
#. Set the BEAM_EN bits. Each beam starts at entry 0, and its RUNNING bit rises with its first
   commit.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Pin
     - Dir
     - Width
     - Function
   * - scan_clk
     - in
     - 1
     - shift clock, 40 ns
   * - scan_mode
     - in
     - 1
     - selects scan_clk at the root muxes, holds the root clock gates open and enables the
       scan outputs
   * - scan_en
     - in
     - 1
     - shift enable, and test enable of the per-beam clock gates
   * - scan_in, scan_out
     - in, out
     - 20
     - one bit for each chain

.. list-table:: Chains
   :header-rows: 1
   :widths: 16 54 15 15

   * - Bit
     - Registers, in shift order
     - Flops
     - Lockup latches
   * - 0
     - the 99 pclk registers, 8 of them spare flops, then clk_bf registers
     - 772
     - 1
   * - 1
     - clk_bf registers, then clk_half registers
     - 772
     - 1
   * - 2
     - clk_half registers
     - 772
     - 0
   * - 3
     - clk_half registers, then the clk_qtr registers
     - 772
     - 1
   * - 4 + 4p + k, k = 0 to 2
     - chain k of partition p, clk_bf registers
     - 1,274
     - 0
   * - 4 + 4p + 3
     - chain 3 of partition p, clk_bf registers, then the 20 clk_qtr registers
     - 1,275
     - 1

Each level cuts its flops into four chains of equal length, with the clock domains one after
another, so a chain passes from one clock tree to the next at most once. Where it does, a lockup
latch (sg13g2_dllrq_1) that is open while the launching tree's clock is low holds the last bit of
that tree until its clock falls, so the link stands any skew between the two trees under half the
shift period, 20 ns. The latches carry no data in func. The beam_clk register, which takes the
inverted clk_bf, is the one register of the block outside the chains.

The chains are stitched by location after global placement, and the spare flops of both levels
are stitched with the functional flops of their clock domain. The figures above are those of the
release 1.2 layout, 23,476 flops in all, of which 630 are spare flops, and a pattern set must
take the order from the stitched netlist that is handed over. Release 1.1 had top chains of 724 to
725 flops and partition chains of 1,246 or 1,247, and release 1.0's top chains held 722. Release
1.1's ECO put each of its ten flops into a chain among flops of its own clock leaf, so no chain
gained a change of clock tree or a lockup latch. The partition's four scan ports bound the length
of the longest chain, and the top's chains are shorter. The scan shift simulation (``make
scan-shift``) shifts patterns through every chain of both levels, in four states from unknown
registers.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_bf and pclk from their pins, clk_half and clk_qtr divided from clk_bf
   * - shift
     - 1
     - 1
     - scan_clk at every register of both levels, with the dividers bypassed

In shift the scan inputs and outputs have 10 ns of the 40 ns period in and out. Every scan output
is gated with scan_mode (the partitions' chains in the RTL of dbf_top, the top's own chains by
the stitching), so in func the scan outputs are held low and carry no data of the design.
Capture is not a constrained mode of the block. With scan_mode high and scan_en low the
functional paths run on scan_clk, slower than in func and through the same trees. The paths
between the pclk tree and the core trees, which func treats as asynchronous, then have no hold
check, so a pattern set must not rely on what they capture. In capture the delay RAMs' ports
are both clocked at every scan_clk edge, and a RAM can read the word that it writes. The delay
RAM wrapper's read-after-write assertion holds in func only, and a simulation of the top's RTL
in capture must define DBF_TOP_SCAN_MODE, which the top's design description lists among its
bench's defines, for the assertion to see scan_mode.

A pattern is loaded and unloaded with scan_mode and scan_en high for as many scan_clk cycles as
the longest chain has flops, with the shorter chains padded at their scan inputs. The tester
drives each scan input and samples each scan output within the 10 ns of its budget.

Supply and IR drop
------------------

The block has one supply, VDD and VSS, at 1.20 V nominal and 1.08 V at the slow corner. Its
supply pins are the top's TopMetal2 straps, and the chip grid joins them where they reach the
north and east edges. The top's straps join the partitions' TopMetal1 supply pins, and inside a
partition the Metal5 straps reach the RAMs' VDD!, VDDARRAY! and VSS! pins. The block routes
signals on Metal1 to TopMetal1 and keeps TopMetal2 for its straps, so chip wires do not cross
it.

.. list-table:: Static drop, worst of VDD and VSS, as a share of the supply (release run, typical corner, func)
   :header-rows: 1
   :widths: 40 15 45

   * - Part of the grid
     - Share
     - Measured
   * - inside each partition
     - 2.0%
     - 0.115%
   * - top, from its supply pins to the partitions' pins
     - 1.0%
     - 0.141%
   * - block, from its supply pins
     - 3.0%
     - 0.26% (0.115% + 0.141%)

The 3.0% counts from the top's supply pins, so the drop of the chip grid up to those pins is
outside it and belongs to the chip's own budget. The block's drop is the sum of the two levels'
drops, since the top's sign-off takes each partition as a black box fed at its pins.

.. list-table:: Power on the testbench's sustained workload (sign-off, typical corner, func)
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Power
   * - each partition
     - 53.4 mW
   * - top, with its four partitions counted at their own runs' power
     - 235.3 mW

The activity comes from a simulation without cell delays, so glitch power is left out.

Converter abstract and pin order
--------------------------------

The flow writes the converter block's abstract and its pin order from the top's pin placement
(``make floorplan-top``, or the targets ``build/pnr/top/cnv_abstract.lef`` and
``build/pnr/top/cnv_pin_order.txt``), so both follow the top's floorplan. The abstract is a LEF
macro ``cnv_block`` of class BLOCK with the notch as its outline, 3,044.16 µm by 1,576.26 µm. Each
of its 194 pins mirrors a notch pin of the top across the common edge, on the same layer and with
the opposite direction, and every routing layer from Metal1 to TopMetal2 is obstructed over the
rest of the outline. The pin-order file lists the pins with one line each (edge, index, pin,
layer and position along the edge in µm), the north edge from west to east and then the east
edge from south to north. The converter block's pins must follow it.

.. list-table:: Notch pins
   :header-rows: 1
   :widths: 14 30 12 24 20

   * - Notch edge
     - Pins
     - Elements
     - Position (µm)
     - Partition
   * - north
     - cnv_data[47:0]
     - 0 to 2
     - x 727.68 to 750.24
     - u_part0
   * - north
     - cnv_data[95:48]
     - 3 to 5
     - x 2,257.92 to 2,280.48
     - u_part1
   * - east
     - cnv_data[143:96]
     - 6 to 8
     - y 908.88 to 928.62
     - u_part2
   * - east
     - cnv_data[191:144]
     - 9 to 11
     - y 1,551.48 to 1,571.22
     - u_part3
   * - east
     - cnv_valid, cnv_clk
     -
     - y 1,571.64 and 1,572.06
     -

On the north edge each bit stands right below the partition pin that takes it, on the same layer.
The registers of cnv_in for elements 0 to 5 stand in a fence in the 80 µm channel in front of
their partition's port window, and those for elements 6 to 11 in the top region, beyond the 40 µm
gap east of the notch.

Hand-off views
--------------

``make handoff`` copies the views of both levels into ``build/handoff``, with the converter
block's abstract and pin order in ``build/handoff/converter``, and reads every hand-off SDC back
in a fresh timing session. For release 1.1 the top's layout, netlist, views and SPEF are those of
the ECO's top, written from its own routed database and sign-off run, and the partition's are
release 1.0's. In release 1.2 the views of both levels come from their own routed layouts. In
release 1.3 the top's come from the ECO's routed top and the partition's are release 1.2's, and
the set adds ``dbf_top/masks.txt``. The constraints are the same for every release. runs/handoff.rst records the run of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - database
     - the router's routed database of each level (``.odb``), in the router's own format, which
       OpenROAD 26Q2 does not read; the DEF carries the same layout
   * - DEF
     - the routed layout of each level
   * - GDS
     - the partition, and the top with the partition, the cells and the RAMs merged into it
   * - LEF
     - the abstract of the partition and of the L
   * - netlist
     - the final netlist of each level, with its scan chains and lockup latches
   * - Liberty
     - timing views of each level at the slow, typical and fast corners, each written in a
       session with one corner loaded and that corner's parasitics
   * - SPEF
     - sign-off's extraction of each level at each corner, the nominal one with the capacitance
       12% up at slow and 12% down at fast
   * - SDC
     - the constraints of each level for func and for shift in standard SDC, with the port
       budgets that count from the mean clock arrival resolved to reference pins
   * - crossing report
     - runs/crossings.rst, every group between the three related clocks at both corners

The flow writes the same corner copies of its own extraction, and the Liberty views of each
corner are written from them, so the partition's views that the top was built and signed off
with carry the corner's wire capacitance. The top's Liberty views contain the partitions through
their Liberty views.

``make signoff`` builds both levels through GDS and the partition's views, makes release 1.3's
ECO on the top, runs the sign-off command on the partition and on the ECO's top, and then runs the floorplan and routed-layout checks, the
scan shift, the four-state reset check and the project's timing scripts. The top's LVS and DRC take
each partition as a black box that its own passing run covers, so the partition runs first.
Releases 1.0 and 1.1 are built and signed off from their own commits, 373aa8a and eb8c742.
runs/closure.rst records release 1.0's run and runs/eco.rst release 1.1's.

Spare cells and metal-only changes
----------------------------------

Release 1.2 is laid out to take a later change in the metal layers alone. Both levels carry groups
of spare cells, each partition has four reserved ports each way, and every bit of the revision
byte in ID can be flipped. The specification gives the rules that place them (Spare cells,
Revision tie cells, Reserved partition ports).

Every functional cell of either level, the cells in the top's channels included, lies within
150 µm (Manhattan, centre to centre) of a spare of each type. A group holds two sg13g2_sdfrbpq_1,
two sg13g2_nand2_2, two sg13g2_nor2_2 and one each of sg13g2_inv_2, sg13g2_buf_2, sg13g2_mux2_1,
sg13g2_xor2_1, sg13g2_a21oi_1 and sg13g2_o21ai_1, with two sg13g2_tielo and two sg13g2_tiehi that
hold their inputs.

.. list-table:: Spare groups of the release 1.2 layout
   :header-rows: 1
   :widths: 14 10 44 32

   * - Level
     - Groups
     - Where
     - Clock of the group's two flops
   * - dbf_part
     - 55
     - over the whole core, in every partition at the same places
     - clk_bf 55
   * - dbf_top
     - 95
     - about 56 in the top region, 27 in the channel along the notch's north edge and 12 in the
       40 µm channel east of the notch
     - clk_half 57, clk_qtr 18, clk_bf 16, pclk 4

Every spare cell is named ``spare_<level>_g<NNN>_<type>_<index>``, with level ``part`` or ``top``,
the group number from 000, the type (sdfrbpq, nand2, nor2, inv, buf, mux2, xor2, a21oi, o21ai,
tielo or tiehi) and an index from 0 within the type. The tie nets of a group are
``spare_<level>_g<NNN>_lo0``, ``_hi0``, ``_lo1`` and ``_hi1``. The places of the groups are those of
the handed-over DEF of each level. dbf_part is one block placed four times, so a change inside it
applies to all four partitions.

.. list-table:: Tie nets of a group
   :header-rows: 1
   :widths: 12 14 74

   * - Net
     - Driver
     - Loads
   * - lo0
     - tielo_0
     - D of both flops, every input of both nand2, inv and buf
   * - hi0
     - tiehi_0
     - RESET_B of both flops, every input of both nor2
   * - lo1
     - tielo_1
     - every input of mux2 and xor2, A1 and A2 of a21oi
   * - hi1
     - tiehi_1
     - B1 of a21oi, every input of o21ai

The gate outputs are open, and the gates, the tie cells and the tie nets are dont_touch. A change
uses a gate by moving its inputs from the tie net to the new signals and connecting its output,
and leaves tied every input that it does not need. A spare flop is already a sink of the clock
tree of the registers around it, its SCE is on scan_en, and it stands in a scan chain. A change
that uses it connects D, and RESET_B where a reset is needed, and reads Q, which goes on feeding
the next flop's scan input, so the change needs no new clock branch and leaves the chain intact.
A spare flop whose RESET_B stays on hi0 has no reset.

Reserved ports. spare_in[3:0] and spare_out[3:0] of each partition stand in its port window after
scan_out. At the top each spare_in[k] of partition p is held low by its own tielo,
``g_spare_in[p].g_bit[k].u_tie.g_low.u_cell``, beside the pin, and spare_out is open. Inside the
partition spare_in is read by nothing, and each spare_out[k] is held low by its own tielo,
``g_spare_out[k].u_tie.g_low.u_cell``, beside the pin. A new signal into a partition moves the
top's wire at spare_in[k] from its tie cell to the new driver and connects the pin inside the
partition. A new signal out of a partition moves spare_out[k] inside the partition from its tie
cell to the new driver and connects the pin at the top. Either change touches both levels. The
partition's timing views carry no timing arc for a reserved port, so they must be written again
from the changed partition.

Revision. Bit b of ID[7:0] comes from ``u_regs.g_revision[b].u_bit``, a tiehi ``u_high`` and a
tielo ``u_low`` placed side by side next to the register read path. The cell of the bit's value
drives the read path, and the output of the other is open. A metal-only change flips bit b by
moving the read path's pin from one cell to the other. A revision of 0x03, for example, moves bit
0 from ``u_low`` to ``u_high``.

A metal-only change on release 1.2 is signed off with a [frozen] table that keeps the base layers,
placement, pins, pin order, outline and ports, and the layers above Metal4 (Release 1.3 below). A
trial before release 1.2 used one spare flop, two spare gates and one revision bit on a scratch copy
of the routed top (runs/spares.rst).

Release 1.3
-----------

The figures of this section come from the release 1.3 run (runs/eco_1_3.rst). Release 1.3
changes two things that the chip sees: an APB access to an unmapped address ends with
PSLVERR high (interface specification, Register map), and ID reads 0x44424603. No pin, clock,
mode, reset, crossing, constraint or timing budget changes, and the partition is release 1.2's,
with its views, LEF and GDS. The top's views are written again from the ECO's routed top.

The change is made on release 1.2's routed top with the same cells in the same places. Its
decode and the join to error_state take 25 spare gates of five groups in and around the top
region: 9 nand2, 6 nor2, 4 a21oi, 3 inv, 2 o21ai and 1 mux2 (eco/used_spares.tsv at commit 9e537d3
names each, with its use). No spare flop, buffer, xor2 or tie cell is used, and the chains are those of release 1.2.
Revision bit 0 reads ``u_regs.g_revision[0].u_bit.u_high`` in place of ``u_low``.

.. list-table:: Spares left in the top after release 1.3
   :header-rows: 1
   :widths: 14 12 18 56

   * - Type
     - Unused
     - Reach
     - Where the reach exceeds 150 µm
   * - nand2
     - 181 of 190
     - 292.4 µm
     - around apb_slave (x 2,965 to 3,255 µm, y 1,521 to 1,877 µm)
   * - nor2
     - 184 of 190
     - 258.0 µm
     - the same area, x 2,965 to 3,167 µm
   * - inv
     - 92 of 95
     - 263.3 µm
     - the same area, x 2,965 to 3,168 µm
   * - a21oi
     - 91 of 95
     - 292.7 µm
     - the same area, x 2,986 to 3,264 µm
   * - o21ai
     - 93 of 95
     - 218.8 µm
     - x 3,056 to 3,186 µm, y 1,521 to 1,873 µm
   * - mux2
     - 94 of 95
     - 175.0 µm
     - 16 cells at x 2,986 to 3,036 µm, y 1,620 to 1,654 µm
   * - sdfrbpq, buf, xor2, tielo, tiehi
     - all
     - 127.0 µm or less
     - nowhere

The reach is the floorplan check's figure over the unused spares alone, from every functional cell
(make check-floorplan-eco at commit 9e537d3). A later change near apb_slave finds the nearest unused gates of these
types up to 293 µm away, and its wires are longer by that much. The rule of 150 µm stays that of a
base layout.

The layers Metal1 to Metal4 and Via1 to Via3 carry the change, and every other layer of the top's
GDS is that of release 1.2, shape for shape, so the masks of release 1.2 serve for Activ, GatPoly,
Cont, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 and the rest. ``make eco-masks`` at commit 9e537d3 compares
the two GDS layer by layer and cell by cell, and ``make handoff`` puts its list in the hand-off set
(``dbf_top/masks.txt``).

.. list-table:: Top GDS layers that differ from release 1.2
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Shapes in 1.2
     - Shapes in 1.3
     - Added
     - Removed
   * - Metal1
     - 2,408
     - 2,408
     - 40
     - 17
   * - Via1
     - 199
     - 199
     - 40
     - 17
   * - Metal2
     - 313,355
     - 313,601
     - 712
     - 211
   * - Via2
     - 182
     - 182
     - 304
     - 72
   * - Metal3
     - 167,909
     - 168,148
     - 702
     - 139
   * - Via3
     - 233
     - 233
     - 92
     - 0
   * - Metal4
     - 41,103
     - 41,186
     - 175
     - 0

The shape counts are those drawn in the cell definitions, each cell once (the top cell's wires and
every library cell's own shapes), and added and removed also count each placed via on each layer
that it draws. Metal1 therefore changes through Via1's landings alone.

Release 1.4
-----------

The figures of this section come from the release 1.4 run (runs/power_1_4.rst). Release 1.4 is a
new layout of both levels with release 1.3's function, and it is the base for later metal-only
changes. The chip sees no change of pin, pin order, outline, clock, mode, reset, crossing,
constraint, timing budget or register. Registers that load seldom take their clock through gates
of their own (specification, Register clock gates), which lowers the power on the bench's
sustained workload.

.. list-table:: Power on the bench's workload (sign-off, typical corner, func, the whole run to 53,431 ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level
     - Release 1.3
     - Release 1.4
     - Change
   * - each partition
     - 55.37 mW
     - 45.64 mW
     - -17.6%
   * - top's own cells
     - 23.82 mW
     - 16.97 mW
     - -28.8%
   * - the block, partitions counted at their own runs' power
     - 245.32 mW
     - 199.51 mW
     - -18.7%

The activity comes from a simulation without cell delays, so glitch power is left out, and the
new gates change none of the datapath's activity.

ID still reads 0x44424603, because the revision byte counts changes that software can see, and
release 1.4 has release 1.3's register map and function. The two releases are told apart by their
mask sets: release 1.4 is placed and routed anew, so every layer of its GDS differs from release
1.3's, and the hand-off set's checksums (SHA256SUMS) name its files. A chip that must know the
release from software cannot do so from ID.

The spare cells follow release 1.2's rules at both levels, with 55 groups in the partition and 95
at the top, and none of them is gated, so a spare flop stands on the balanced clock as before.


The scan chains keep the structure given under Scan, with 23,488 flops in all: 772 in each of the
top's chains and 1,275 in each partition chain, where the three read_done flops of each partition
have joined, with the same seven lockup latches. The static drop is 0.162% inside each partition
and 0.187% at the top, 0.35% for the block against 3.0%.

Release 1.5
-----------

The figures of this section come from the release 1.5 run (runs/speed_1_5.rst), ``make signoff``
on a clean checkout of commit 0c04613. Release 1.5 is one new layout of both levels with release
1.4's function, signed off at two speed grades: 150 MHz as before and 160 MHz for converters at
40 MS/s (specification, Speed grades). The chip sees no change of pin, pin order, outline, mode,
reset, crossing, register or port budget of the outside blocks. The grade is chosen by the clock
that the chip provides, and nothing in the block is set for it.

.. list-table:: Clocks at each grade
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - 150 MHz grade
     - 160 MHz grade
     - Note
   * - clk_bf (pin)
     - 150 MHz, 6.666 ns
     - 160 MHz, 6.25 ns
     - duty cycle 40% to 60% at both
   * - clk_half (inside)
     - 75 MHz
     - 80 MHz
     - a clk_bf high phase wide
   * - clk_qtr (inside)
     - 37.5 MHz
     - 40 MHz
     - a clk_bf high phase wide
   * - cnv_clk (pin, forwarded)
     - 37.5 MHz
     - 40 MHz
     - the converter's sample rate
   * - beam_clk (pin, forwarded)
     - 75 MHz
     - 80 MHz
     - the framer's word rate
   * - pclk (pin)
     - 50 MHz
     - 50 MHz
     - unchanged
   * - scan_clk (pin)
     - 25 MHz
     - 25 MHz
     - unchanged

The converter's window (1.5 to 10.5 ns after cnv_clk at its pin), the framer's (6.7 ns before
beam_clk at its pin, 0 ns after) and APB's 9 ns are the same at both grades. The hand-off carries
the functional SDC of each grade (dbf_top_func.sdc and dbf_top_func_160.sdc, and the partition's
likewise) and the shift SDC that both share; a chip-level timer reads the grade it builds for.

.. list-table:: Interface windows at the pins, slow corner (release 1.5 run; fast corner in the record)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Budget
     - 150 MHz
     - 160 MHz
   * - beam outputs settle before beam_clk rises
     - 6.7 ns
     - 10.210 ns
     - 9.586 ns
   * - beam outputs change after beam_clk rises
     - 0 ns
     - 2.125 ns
     - 1.917 ns
   * - earliest cnv_data change that cnv_in tolerates, after cnv_clk
     - 1.5 ns
     - from -1.268 ns
     - from -1.268 ns
   * - latest cnv_data arrival that cnv_in accepts, after cnv_clk
     - 10.5 ns
     - up to +23.848 ns
     - up to +22.184 ns

.. list-table:: Power on the bench's workload (sign-off, typical corner, func, the whole workload run)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level
     - Release 1.4, 150 MHz
     - Release 1.5, 150 MHz
     - Release 1.5, 160 MHz
   * - each partition
     - 45.64 mW
     - 44.67 mW
     - 47.46 mW
   * - the block, partitions counted at their own runs' power
     - 199.51 mW
     - 195.67 mW
     - 207.90 mW

At 160 MHz the workload runs with clk_bf at 6.25 ns and ends sooner; power scales about with the
clock, and leakage is negligible at 25 C. Glitch power is left out at both grades.

.. list-table:: Clock crossings between clk_bf, clk_half and clk_qtr, flat, worst register path (runs/crossings.rst and runs/crossings_160.rst)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Crossing
     - Check
     - 150 MHz, slow / fast
     - 160 MHz, slow / fast
     - Skew range, slow
   * - clk_bf to clk_half
     - setup
     - +1.417 / +2.379 ns
     - +1.021 / +2.191 ns
     - -0.197 to +0.032 ns
   * - clk_bf to clk_half
     - hold
     - +0.216 / +0.075 ns
     - +0.216 / +0.075 ns
     - -0.189 to +0.032 ns
   * - clk_bf to clk_qtr
     - setup
     - +1.527 / +2.089 ns
     - +1.369 / +1.931 ns
     - -0.161 to +0.206 ns
   * - clk_half to clk_bf
     - setup
     - +2.385 / +4.884 ns
     - +1.978 / +4.478 ns
     - -0.312 to +0.142 ns
   * - clk_half to clk_bf
     - hold
     - +0.390 / +0.128 ns
     - +0.390 / +0.128 ns
     - -0.312 to +0.142 ns
   * - clk_qtr to clk_bf (the RAM read address among them)
     - setup
     - +1.576 / +4.525 ns
     - +1.170 / +4.119 ns
     - -0.642 to -0.028 ns
   * - clk_qtr to clk_bf
     - hold
     - +0.622 / +0.176 ns
     - +0.622 / +0.176 ns
     - -0.628 to -0.028 ns
   * - clk_qtr to clk_half
     - hold
     - +0.757 / +0.253 ns
     - +0.757 / +0.253 ns
     - -0.010 to +0.087 ns

Hold is the same at both grades, because the divided clocks keep their edges' ratios to clk_bf.
Both full reports, with every crossing, corner and port path, go with the hand-off as
crossings.rst and crossings_160.rst.

ID still reads 0x44424603 at both grades and in release 1.5, which has release 1.4's register map
and function. Release 1.5 is told apart from release 1.4 by its mask set: both levels are placed
and routed anew, so every layer of its GDS differs, and the hand-off set's checksums (SHA256SUMS)
name its files. The grade is not visible to software, so the chip that uses the block states which
clock it provides. The spare cells keep release 1.2's rules (55 groups in the partition, 95 at the
top, every cell within 132.5 and 133.6 µm of a spare of each type), the reserved ports and the
revision ties are unchanged, and the scan chains keep 772 flops at the top and 1,275 in each
partition chain. The static drop is 0.140% in each partition and 0.169% at the top at 150 MHz
(0.31% for the block), and 0.149% and 0.180% at 160 MHz (0.33%), against 3.0%.