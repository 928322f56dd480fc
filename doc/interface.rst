Benchwork-DBF interface specification
=====================================

This document specifies what is seen at the ports and registers of ``dbf_top`` and of the
partition ``dbf_part``, and the outcome wherever two requests can meet on one address or
resource. E is ELEMENTS_PER_PART (3), and element g = E·p + j.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - clk_bf
     - in
     - 1
     -
     - north
   * - rst_n
     - in
     - 1
     - asynchronous
     - north
   * - pclk, presetn
     - in
     - 1
     -
     - north
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - north
   * - paddr
     - in
     - 12
     - pclk
     - north
   * - pwdata
     - in
     - 32
     - pclk
     - north
   * - prdata
     - out
     - 32
     - pclk
     - north
   * - pready, pslverr
     - out
     - 1
     - pclk
     - north
   * - scan_clk, scan_en, scan_mode
     - in
     - 1
     - scan_clk
     - east, above the beam pins
   * - scan_in, scan_out
     - in, out
     - 20
     - scan_clk
     - east, above the beam pins
   * - cnv_data
     - in
     - 64E
     - clk_qtr
     - notch, north and east inner edges
   * - cnv_valid
     - in
     - 1
     - clk_qtr
     - notch
   * - cnv_clk
     - out
     - 1
     - clk_qtr, forwarded
     - notch
   * - beam_data
     - out
     - 64
     - clk_half
     - east
   * - beam_index
     - out
     - 2
     - clk_half
     - east
   * - beam_valid
     - out
     - 1
     - clk_half
     - east
   * - beam_clk
     - out
     - 1
     - clk_half, forwarded
     - east

cnv_data[16g+15:16g] is element g's sample {Q, I}. Port budgets in func are 1.5 ns minimum and
10.5 ns maximum on the converter inputs, counted from cnv_clk at its port, 6.7 ns maximum and
0 ns minimum on the beam outputs, counted against beam_clk at its port, and 9 ns on APB inputs
and outputs against the mean clock arrival at the port registers. In shift, scan inputs and
outputs have 10 ns of the 40 ns period.

scan_in[3:0] and scan_out[3:0] are the top's chains, and scan_in[4+4p+k] and scan_out[4+4p+k]
chain k of partition p. In func the scan outputs are held low, because each is gated with
scan_mode.

Converter interface
-------------------

cnv_clk is high in phases 0 and 1 and low in phases 2 and 3, so it rises with the clk_qtr edge
that starts phase 0. The converter launches cnv_data and cnv_valid on the rising edge of
cnv_clk, and cnv_in captures them on the next clk_qtr edge, one clk_qtr period later. cnv_in
ignores cnv_valid while the core is in reset.

The converter's outputs must change no earlier than 1.5 ns and settle no later than 10.5 ns after
the rising edge of cnv_clk at the cnv_clk pin. The window that cnv_in accepts at the pins is
wider on both sides (release layout, flat timing on sign-off's extraction of each corner).

.. list-table:: Converter window at the pins, after the rising edge of cnv_clk at its pin
   :header-rows: 1
   :widths: 34 18 24 24

   * - Edge
     - Converter
     - cnv_in accepts, slow corner
     - cnv_in accepts, fast corner
   * - earliest change
     - 1.5 ns
     - from −1.563 ns
     - from −0.523 ns
   * - latest settling
     - 10.5 ns
     - up to +23.816 ns
     - up to +25.609 ns

Framer interface
----------------

beam_clk rises at the falling clk_bf edge in the middle of phases 1 and 3 and falls at the
falling clk_bf edge in the middle of phases 2 and 0. beam_out launches one word on every clk_half
edge, and the framer samples it on the rising edge of beam_clk in the phase after the launch,
before the next word is launched. The framer needs each word 6.7 ns before that edge at the pins
and nothing after it.

.. list-table:: Beam outputs at the pins, against the rising edge of beam_clk at its pin
   :header-rows: 1
   :widths: 34 18 24 24

   * - Edge
     - Framer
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

The figures come from flat timing of the release layout on sign-off's extraction of each corner
(runs/closure.rst).

On the edge that starts phase 2 beam_out sends beams 0 and 1 of a sample, and on the edge that
starts the following phase 0 it sends beams 2 and 3 of the same sample. For the sample written
at the edge that starts period P, these are the edges 4P + 22 and 4P + 24. beam_index is 0 on
every word launched at a phase-2 edge and 2 on every word launched at a phase-0 edge, whether or
not the word carries a sample, the first word after rst_n included. beam_data[31:0] holds the
lower beam and beam_data[63:32] the upper one, each as {Q[15:0], I[15:0]}. beam_valid is high
with both words of a sample and low with both words of a period that carried no sample, whose
data is zero. A beam that is not active sends zero.

While rst_n holds the core in reset, cnv_clk, beam_clk, beam_valid, beam_index and beam_data are
low. After rst_n the phase counter leaves its reset state through phase 3, so beam_clk rises
first, in the middle of phase 3, and cnv_clk rises half a clk_bf cycle later with the first
clk_qtr edge, at most six clk_bf cycles after rst_n has risen. The framer's first sample after
rst_n, in that phase 3, sees the reset values with beam_valid low, because the first word is
launched at the following phase 0 edge.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_bf, clk_qtr
     - in
     - 1
     -
     - clocks, on adjacent pins
   * - rst_n
     - in
     - 1
     - clk_bf
     - core reset from clk_rst, asserted at a clk_bf edge, released at a phase-3 start
   * - phase
     - in
     - 2
     - clk_bf
     - k during phase k
   * - elem_data
     - in
     - 16E
     - clk_qtr
     - samples of elements Ep to Ep + E − 1
   * - elem_valid
     - in
     - 1
     - clk_qtr
     - sample valid
   * - reload_data
     - in
     - 16
     - clk_half
     - reload word
   * - reload_addr
     - in
     - 8
     - clk_half
     - {beam[1:0], element[2:0], field[2:0]}
   * - reload_valid
     - in
     - 1
     - clk_half
     - a word is on the bus
   * - commit
     - in
     - 4
     - clk_half
     - commit of beam b
   * - part_i, part_q
     - out
     - 18
     - clk_bf
     - partial beam
   * - part_beam
     - out
     - 2
     - clk_bf
     - beam of the partial
   * - part_valid
     - out
     - 1
     - clk_bf
     - the partial carries a sample
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable, test enable of the clock gates
   * - scan_in, scan_out
     - in, out
     - 4
     - scan_clk
     - chains
   * - spare_in
     - in
     - 4
     -
     - reserved, read by nothing
   * - spare_out
     - out
     - 4
     -
     - reserved, held low

All partition ports lie in the port window of the port edge, spare_in and spare_out after
scan_out. The top ties every spare_in bit low and leaves spare_out open, until a metal-only change
connects them (the specification, Reserved partition ports). elem_data and elem_valid come
straight from cnv_in's registers, and the partition captures elem_valid at the edge that starts
phase 0, together with the RAM write.

part_valid is high for one clk_bf cycle for each beam of each period with a sample, beams in the
order 0 to 3 on consecutive cycles, and part_beam names the beam. When part_valid is low,
part_i and part_q are zero. The partial of beam b for the sample written at the edge that starts
period P is launched at the edge 4P + b + 15, so beam_sum's first register takes it at 4P + b +
16. An inactive beam gives part_valid high with zero data.

Reload bus
----------

steer launches reload_data, reload_addr, reload_valid and commit on clk_half, and the partition
captures them at the clk_bf edge that ends the phase in which they were launched (the edge that
ends phase 0 or phase 2). One word is on the bus for one clk_half cycle. The fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Code
     - reload_data
   * - D_FRAC
     - 0
     - D[15:0]
   * - D_INT
     - 1
     - [8:0] D[24:16], [15] R[16], others zero
   * - R_LOW
     - 2
     - R[15:0]
   * - W_I
     - 3
     - [11:0] wI
   * - W_Q
     - 4
     - [11:0] wQ
   * - BEAM_OFF
     - 5
     - element ignored; the beam becomes inactive

A word writes its shadow register on arrival. BEAM_OFF writes no shadow register, so the shadows
keep the values of the beam's last job. commit[b] is launched only on the clk_half edge
that starts phase 2 of a period P, and steer raises it only when period P + 1 carries a sample,
which is the first sample of beam b's new point. The partition applies it at beam b's step in
period P + 1 in the way that the specification gives (Reloads and commits). Several bits of
commit may be high together. A word for beam b on the bus together with commit[b] is an error
of the sender, which steer never makes: it sends no word for a beam from its commit until four
periods after it.

A reload job of beam b reads one element per period, element j of partitions 0 to 3 in turn
before element j + 1, so that each bus carries one element every four periods. Each partition
therefore receives its elements 0 to E − 1 in ascending order, and the five words of one element
in the order R_LOW, D_INT, D_FRAC, W_I, W_Q. Counted in clk_half edges from the phase-2 edge that
starts the job, R_LOW of element j is launched on partition p's bus at edge 8j + 2p + 6, and
D_INT, D_FRAC, W_I and W_Q follow 1, 2, 4 and 5 edges after it. The bus carries no word between
them. The last word of a job is W_Q of element E − 1 on partition 3's bus, at edge 8E + 9.

The job of a running beam's next point writes the shadows while the point runs. The point runs on
the D, R and W that were copied at its commit, so the new values apply from the next commit. A job
that is cut short by a disable leaves the shadows of the elements that it reached rewritten and
the others as they were. No commit reads them, because a beam's next commit always follows a
complete job of its own (Beam enable).

Register map
------------

Byte addresses, 32-bit registers, in a 4 KB window (paddr[11:0]). Reserved bits read as zero and
ignore writes. In release 1.3 an access to an address that the map does not list goes through the
same handshake and takes the same access cycles as a mapped one, and it ends with PREADY and
PSLVERR high. A write has no effect and a read returns zero. Release 1.2 and earlier end such an
access with PSLVERR low, with the same data and no effect. Every listed address answers with
PSLVERR low, as before.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - [31:8] 0x444246, [7:0] revision 0x03
   * - 0x004
     - CTRL
     - RW
     - [3:0] BEAM_EN, one bit for each beam
   * - 0x008
     - CARRIER_RATIO
     - RW
     - [15:0] ρ, carrier frequency over sample rate, unsigned with 6 fraction bits
   * - 0x00C
     - STATUS
     - RO, W1C
     - [3:0] RUNNING (RO), [11:8] RANGE_ERR, [15:12] DWELL_ERR, [19:16] PHASE_ERR,
       [23:20] WEIGHT_ERR, one bit for each beam, sticky, cleared by writing 1
   * - 0x010
     - SAMPLE_COUNT
     - RO
     - [15:0] samples written since rst_n, modulo 2^16
   * - 0x014 + 4b
     - START_SAMPLE b
     - RO
     - [15:0] index of the first sample of beam b's first point since it was enabled
   * - 0x024 + 4b
     - POINT b
     - RO
     - [7:0] entry of beam b's running point
   * - 0x100 + 16g
     - CAL_POS g
     - RW
     - [7:0] x, [15:8] y, two's complement position
   * - 0x104 + 16g
     - CAL_OFFSET g
     - RW
     - [24:0] O, delay offset in the format of D
   * - 0x108 + 16g
     - CAL_GAIN g
     - RW
     - [11:0] gI, [27:16] gQ, two's complement with 11 fraction bits
   * - 0x400
     - TRAJ_ADDR
     - RW
     - [7:0] entry, [9:8] beam
   * - 0x404
     - TRAJ_LO
     - RW
     - bits 31:0 of an entry
   * - 0x408
     - TRAJ_HI
     - RW
     - bits 63:32 of an entry

With E = 3 there are 4E = 12 calibration groups, and the addresses below are not in the map.

.. list-table:: Unmapped addresses
   :header-rows: 1

   * - Addresses
     - Lies
   * - any address with paddr[1:0] other than 0
     - inside a register, misaligned
   * - 0x034 to 0x0FC
     - between POINT 3 and the calibration groups
   * - 0x10C + 16g, g = 0 to 11
     - the fourth word of each calibration group
   * - 0x1C0 to 0x1FC
     - calibration groups 12 to 15, which have no element
   * - 0x200 to 0x3FC
     - between the calibration groups and TRAJ_ADDR
   * - 0x40C to 0xFFC
     - above TRAJ_HI, to the last word of the window

The four STATUS flags of beam b are set at the end of a job of beam b whose point meets their
condition. When the request for the next point's job raises the point's dwell for the beams
enabled then, that request sets DWELL_ERR, and RANGE_ERR and PHASE_ERR if the raised dwell meets
their condition (the specification, Steering engine and Minimum dwell). A write of STATUS
clears each flag whose data bit is 1 and leaves the others, and rst_n clears them all. WEIGHT_ERR
is added in release 1.1, and release 1.0 reads zero in bits 23:20.

ID[7:0] is the revision of the layout: 0x01 in releases 1.0 and 1.1, which ID does not tell
apart, 0x02 in release 1.2 and 0x03 in release 1.3. Each revision bit comes from a tie cell, and a
metal-only change sets a new revision (the specification, Revision tie cells).

Flag set and clear window. steer reports a flag with a set pulse one clk_half cycle long,
launched at the clk_half edge that starts phase 2, and the sticky bit takes the pulse at the two
clk_bf edges that follow, those that start phase 3 and the next phase 0. A write of STATUS is
served at the clk_bf edge that ends the cycle in which the core's write strobe (write_strobe) is
high, which is the one edge at which the core serves the access. A read of STATUS is served at the
same clk_bf edge as a write whose access phase begins at the same pclk edge. With the launching
edge counted as edge 0, a W1C write of 1 to the flag of the pulsed beam has the outcome below. The
rule is the same for RANGE_ERR, DWELL_ERR, PHASE_ERR and WEIGHT_ERR, and every flag that a job
reports is pulsed at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Write served at
     - Flag of the pulsed beam afterwards
   * - edge 0 (start of phase 2) or earlier
     - set, because the write clears the old value and the pulse sets the flag at edge 1
   * - edge 1 or edge 2 (start of phase 3 or phase 0)
     - set, because setting wins over clearing
   * - edge 3 (start of phase 1) or later
     - clear, because the pulse has ended. The write also clears this report.

Software that writes 1 only to the flags that it has read as set loses no report that it has
not seen, although two reports of one beam between the read and the write show as one.

Sample index s counts the samples written since rst_n from 0. SAMPLE_COUNT, START_SAMPLE and
the samples at the beam output use this index.

Trajectory access. A write of TRAJ_LO holds the value in a staging register. A write of TRAJ_HI
writes {TRAJ_HI, staging} into entry TRAJ_ADDR and then advances TRAJ_ADDR's entry field by one,
modulo 256. A read of TRAJ_LO reads entry TRAJ_ADDR from the RAM, returns bits 31:0 and holds
bits 63:32, which the next read of TRAJ_HI returns. A read of TRAJ_HI then advances the entry
field. The access is complete when PREADY rises.

.. list-table:: Trajectory entry
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 13:0
     - sx
     - two's complement, 2^-10 sample per position unit
   * - 27:14
     - sy
     - as sx
   * - 35:28
     - rx
     - two's complement, 2^-16 sample per sample per position unit
   * - 43:36
     - ry
     - as rx
   * - 51:44
     - taper
     - unsigned, 7 fraction bits (128 is 1.0)
   * - 62:52
     - dwell
     - samples
   * - 63
     - LAST
     - the next point is entry 0

Beam enable
-----------

Setting BEAM_EN[b] starts beam b at entry 0: steer requests a job for the point, and the point
commits at the first sample after the job has ended. RUNNING[b] rises with that commit, and
START_SAMPLE b takes its sample index. Each later point commits exactly its effective dwell after
the point before. Clearing BEAM_EN[b] stops the beam: steer sends BEAM_OFF on every partition
bus, RUNNING[b] falls at the clk_half edge that launches BEAM_OFF, and from the sample after that
word arrives the beam sends zero. RUNNING[b] therefore reads 0 while the beam's last samples
still leave. A job takes the carrier ratio and each element's calibration as it starts, and a
write of them is done in the core at a clk_bf edge before PREADY rises. A configuration change of
a running beam (calibration, ρ) therefore takes effect at the next point whose job starts after
the write is done.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB access to a trajectory RAM and a steering job's read of it
     - the RAM serves one access per clk_half cycle. In a cycle with both, the job's read goes
       first and the APB access follows one clk_half cycle later, so a job uses an APB write
       only if the core did that write before the job started. A job reads its entry once, at
       its start, so rewriting the entry of a running point or of a job under way does not
       change that point. The four RAMs are independent.
   * - write of CARRIER_RATIO or a calibration register while a job runs
     - the write waits in the core until the job has ended, with PREADY low, so that every job
       uses one configuration from start to end. A write done at the clk_bf edge at which a job
       starts is used by that job for the calibration, but not for the carrier ratio, which the
       job takes at that edge.
   * - disable of a beam during its own job
     - the job stops and the beam does not commit. BEAM_OFF follows, and the shadows keep what
       the job had written (Reload bus).
   * - write of CTRL and a commit in one cycle
     - the commit completes. A disable takes effect with the BEAM_OFF word that follows.
   * - disable of a beam and other words on the buses
     - BEAM_OFF is a word for its beam, so it is not sent within four periods of that beam's
       commit. It waits for a phase-2 edge at which no job word is sent, at the latest until
       the end of a job in progress. Disables of several beams send one BEAM_OFF each, the
       lower beam first.
   * - reload requests of several beams
     - one job at a time, in the order the requests arrive, the lower beam first among
       requests of one period (the specification, Minimum dwell).
   * - reload words and the commit of one beam
     - cannot meet: steer sends no word for a beam from its commit until four periods after it.
   * - reload job of a running beam
     - the point in progress keeps the D, R and W copied at its commit, and the job's values
       apply from the next commit (Reload bus).
   * - commits of several beams in one period
     - each beam commits independently in that period.
   * - write and read of one delay RAM word at one edge
     - never happens in func: port A writes on clk_qtr and port B reads on clk_bf, and the read
       slots and D_min keep them apart (the specification, Read slots and the read-after-write
       rule). ram_2p asserts it.
   * - write of STATUS that clears RANGE_ERR, DWELL_ERR, PHASE_ERR or WEIGHT_ERR while steer
       sets the same flag
     - the flag is set, because setting wins over clearing. The set pulse acts at two clk_bf
       edges, and the outcome of a write served at each edge is given under Register map (Flag
       set and clear window).
   * - APB write of a register that the core also changes
     - only the STATUS flags RANGE_ERR, DWELL_ERR, PHASE_ERR and WEIGHT_ERR are both, as
       above. TRAJ_ADDR advances only as part of a TRAJ_HI access, and every other RW register
       is written by APB alone.
   * - read of STATUS, SAMPLE_COUNT, START_SAMPLE or POINT while the core changes it
     - the read returns the value that the register holds just before the one clk_bf edge at
       which the core serves the access, between the access's setup phase and PREADY, so a change
       made at that edge is not seen. All its bits come from that edge. A read of a STATUS flag
       served at edge 1 of the set and clear window does not see the new report, and one served
       at edge 2 does.
   * - APB access and either reset
     - below.

Resets and the APB handshake
----------------------------

apb_slave passes each access to the core with a four-phase request and acknowledge handshake
through two-register synchronizers. It holds address, write data and direction until the
acknowledge returns, and PREADY is low meanwhile. The held address, write data, direction and
read data registers have no reset and load only when the handshake allows, so a reset never
changes what an access already under way reads or writes. Only the request, acknowledge and
control state are reset. Each domain's reset is synchronized into the other and clears both
sides of the handshake.

* While rst_n holds the core in reset, from the second pclk edge after the reset has taken
  effect in the core (the specification, Resets), and until both sides of the handshake are idle
  after either reset, the slave completes every access in its first access cycle with PREADY and
  PSLVERR high, and the access has no effect. This holds for mapped and unmapped addresses alike.
  An access begun earlier is treated as one during which rst_n falls.
* While presetn holds the slave in reset, its outputs are low. An access whose request reached
  the core before presetn took effect completes in the core, with the address and data that the
  master gave it. Its response is lost, and the core answers no access that presetn cut, so no
  later access takes its response. An unmapped access that reached the core then has no effect
  there.
* When rst_n falls during an access, the core forgets it, although a trajectory write may
  already be done (the specification, Resets). The slave answers PSLVERR unless it had already
  taken the acknowledge, in which case it completes normally with the held read data. An
  unmapped access that had taken its acknowledge before rst_n fell ends with PSLVERR and read
  data zero, as it would without the reset.
* Both sides are idle again at most four pclk cycles plus six clk_bf cycles after the later
  reset has been released. An access begun in the first access cycle after that bound is served
  normally, and an unmapped one ends with PSLVERR after the same access cycles as a mapped one.
  If presetn cut a write that waits for the end of a job (Requests on one resource), that write
  completes in the core when the job ends, and the first access after the bound waits with
  PREADY low until then and is then served.

The slave decides PSLVERR of an unmapped access from the address that it holds for the access, at
the pclk edge at which the synchronized acknowledge ends the request. No pclk cycle is added, and
the core sees the access as it did in release 1.2: it reads zero and writes nothing there.
