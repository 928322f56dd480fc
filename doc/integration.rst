Benchwork-DBF integration notes
===============================

Benchwork-DBF is delivered as the hard block ``dbf_top``, an L-shaped outline that wraps the
converter block in the south-west corner of the tile chip. It takes the 16 element streams from
the converter block across the two inner edges of the notch, sends four beams from its east
edge across the die to the link framer, and has its clock, reset, APB and scan pins on the north
edge. The four partitions inside are one hardened block placed four times, and the chip sees
only the top's pins.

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
     - Port arrival
   * - cnv_clk
     - 37.5 MHz
     - high in phases 0 and 1, rising with each clk_qtr edge
     - 0 to 2.0 ns after the mean clock arrival at cnv_in
   * - beam_clk
     - 75 MHz
     - high in phases 0 and 2, rising with each clk_half edge
     - 0 to 2.0 ns after the mean clock arrival at beam_out

The port arrival of both forwarded clocks holds at every corner. Both are held low while rst_n
is low and rise again at the first phase 0 after the reset ends.

clk_half and clk_qtr are pulses one clk_bf high phase wide, and clk_qtr clocks the write ports
of the delay RAMs. The high time of clk_bf therefore sets the width of every divided pulse, and
the chip must deliver clk_bf at a duty cycle near 50%. The clock trees insert up to 5.1 ns from
the clk_bf pin at the slow corner. The port budgets below count from the mean
clock arrival at the port registers, so chip-level timing of the block's pins must use its
timing views, which contain that insertion.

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
     - 256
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
captures them at the next clk_qtr edge. The converter may hold cnv_valid low in any period, and
the block then writes nothing, steps no delay and sends the period's beam words with beam_valid
low. cnv_valid is ignored while rst_n is low.

The converter's outputs must change no earlier than 1.5 ns and settle no later than 10.5 ns
after the rising edge of cnv_clk leaves the block's cnv_clk pin. The window counts the
converter's own clock insertion, its output register and the wires across the notch. Because
cnv_clk leaves up to 2.0 ns after the clock reaches cnv_in, the data can reach cnv_in up to
12.5 ns after that clock. The constraints must therefore time the converter inputs at 1.5 ns
minimum and 12.5 ns maximum against the mean clock arrival at cnv_in, which is no easier than
the specification's 10.5 ns and leaves more than 14 ns of the clk_qtr period.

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
cycle. The block has no stall input, so the framer must take every word. beam_valid is high
with both words of a sample and low with both words of a period without a sample, whose data is
zero. A beam that is not enabled sends zero with beam_valid high. While rst_n is low every beam
output and beam_clk are low. At the smallest delay a sample captured by cnv_in is the newest tap
of a beam word at most 32 clk_bf cycles later (the specification, Latency), and the programmed
delay of a beam adds to that.

The beam outputs settle no later than 6.632 ns (the clk_half period less the 6.7 ns output
budget) after the mean clock arrival at beam_out, and change no earlier than that arrival. The
framer captures each word on the rising edge of beam_clk that follows its launch, which leaves
it 6.7 ns for the wires across the die and its own setup. Hold at the framer is not covered by
these figures alone, because beam_clk may leave up to 2.0 ns after the clock reaches beam_out
while the data may change at that arrival. The chip must close that hold check with the block's
timing views, in which beam_clk and the beam data leave from registers of one balanced tree.

APB
---

The APB3 slave has a 12-bit byte address and 32-bit data on pclk, with budgets of 9 ns in and
out against the mean clock arrival at apb_slave. Every access passes to the core and back
through synchronizers, so PREADY stays low for several pclk cycles, and the count is not fixed.
While the core is in reset, and after either reset until both sides of the handshake are idle,
every access completes in its first access cycle with PSLVERR and has no effect. The master
repeats such an access. The register map and the outcome of accesses that meet other requests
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

Both resets assert asynchronously and can be asserted alone, together or in either order. clk_bf
and pclk must run while either reset is low, because each reset is carried into the other
domain by a synchronizer and the minimum length counts their edges. rst_n leaves the trajectory
RAMs as they were, so after it the software must write the calibration, CARRIER_RATIO and CTRL
again but may keep the trajectories. An access whose request had reached the core when presetn
fell completes there, and only its response is lost.

In shift the reset synchronizers' outputs are held inactive, so rst_n and presetn do not act.
Shifting leaves every register in an arbitrary state, and both resets must be asserted for
their minimum lengths before the block returns to func.

A start-up sequence that follows these rules:

#. Run clk_bf and pclk, hold scan_mode and scan_en low, and hold rst_n and presetn low for at
   least 80 ns.
#. Release both resets and read ID (0x44424601) until it answers without PSLVERR.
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
     - selects scan_clk at the root muxes and holds the root clock gates open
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
   :widths: 25 75

   * - Bit
     - Registers
   * - 0
     - the pclk registers
   * - 1 to 3
     - the top's core registers
   * - 4 + 4p + k
     - chain k (0 to 3) of partition p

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

In shift the scan inputs and outputs have 10 ns of the 40 ns period in and out. The chains are
stitched after global placement, so their lengths are known only from the stitched netlist. In
func the scan outputs carry no meaning. Capture is not a constrained mode of the block. With
scan_mode high and scan_en low the functional paths run on scan_clk, slower than in func and
through the same trees. The paths between the pclk tree and the core trees, which
func treats as asynchronous, then have no hold check, so a pattern set must not rely on what
they capture.

Supply and IR drop
------------------

The block has one supply, VDD and VSS, at 1.20 V nominal and 1.08 V at the slow corner. Its
supply pins are the top's TopMetal2 straps, and the chip grid joins them where they reach the
north and east edges. The top's straps join the partitions' TopMetal1 supply pins, and inside a
partition the Metal5 straps reach the RAMs' VDD!, VDDARRAY! and VSS! pins. The block routes
signals on Metal1 to TopMetal1 and keeps TopMetal2 for its straps, so chip wires do not cross
it.

.. list-table:: Static drop per rail, as a share of the supply
   :header-rows: 1
   :widths: 70 30

   * - Part of the grid
     - Share
   * - inside each partition
     - 2.0%
   * - top, from its supply pins to the partitions' pins
     - 1.0%
   * - block, from its supply pins
     - 3.0%

The 3.0% counts from the top's supply pins, so the drop of the chip grid up to those pins is
outside it and belongs to the chip's own budget. Power and drop have not been measured yet.

Converter abstract and pin order
--------------------------------

The project writes the converter block's abstract, a LEF macro with the converter block's
outline in the notch and pins that face the block's notch pins, and a pin-order file that lists
cnv_data, cnv_valid and cnv_clk along the two inner edges of the notch. The top's floorplan
places its notch pins from the same file, and the converter block's pins must follow it. Each
partition's element pins lie in its port window, so the converter's pins are grouped as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Notch edge
     - Elements
     - Partition
   * - north edge, western part
     - 0 to 3
     - u_part0
   * - north edge, eastern part
     - 4 to 7
     - u_part1
   * - east edge, northern part
     - 12 to 15
     - u_part3
   * - east edge, southern part
     - 8 to 11
     - u_part2

The registers of cnv_in for elements 0 to 7 stand in the 60 µm channel along the north edge of
the notch, those for elements 8 to 11 in the channel along the south edge of the die, and those
for elements 12 to 15 in the top region. Neither the abstract nor the pin-order file is written
yet.

Hand-off views
--------------

The Makefile will build every view from a clean checkout, for the partition and for the top.
Its target is not written yet, and no view has been built.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the partition, and the top with the four partitions merged into it
   * - LEF
     - the abstract of the partition and of the L
   * - Liberty
     - timing views at the slow, typical and fast corners, each written with one corner
       loaded
   * - netlist
     - the final netlist of each level, with its scan chains
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - the constraints of each level for func and for shift

The converter block's abstract, its pin-order file and the crossing report are handed over
with them. The top's own sign-off times the partitions by their Liberty views, so its slack is an
estimate until the flat timing of both levels has passed.
