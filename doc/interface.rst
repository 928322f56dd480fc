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

cnv_data[16g+15:16g] is element g's sample {Q, I}. The converter launches cnv_data and cnv_valid
from cnv_clk's rising edge, and cnv_in captures them on the next clk_qtr edge. Port budgets in
func are 1.5 ns minimum and 10.5 ns maximum on the converter inputs, 6.7 ns maximum and 0 ns
minimum on the beam outputs, and 9 ns on APB inputs and outputs, all against the mean clock
arrival at the port registers. In shift, scan inputs and outputs have 10 ns of the 40 ns period.

scan_in[0] and scan_out[0] are the chain of the pclk registers, scan_in[3:1] and scan_out[3:1]
the top's core chains, and scan_in[4+4p+k] and scan_out[4+4p+k] chain k of partition p. In func
the scan outputs are held low, because each is gated with scan_mode.

Beam output
-----------

beam_out launches one word on every clk_half edge. On the edge that starts phase 2 it sends
beams 0 and 1 of a sample with beam_index = 0, and on the edge that starts the following phase 0
it sends beams 2 and 3 of the same sample with beam_index = 2. For the sample written at the edge
that starts period P, these are the edges 4P + 22 and 4P + 24. beam_data[31:0] holds the lower
beam and beam_data[63:32] the upper one, each as {Q[15:0], I[15:0]}. beam_valid is high with
both words of a sample and low with both words of a period that carried no sample, whose data is
zero. A beam that is not active sends zero. During rst_n, beam_valid, beam_index and beam_data
are low.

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
     - core reset from clk_rst, asynchronous assertion, released at a phase-3 start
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

All partition ports lie in the port window of the port edge. elem_data and elem_valid come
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

A word writes its shadow register on arrival. commit[b] is launched only on the clk_half edge
that starts phase 2 of a period P, and steer raises it only when period P + 1 carries a sample,
which is the first sample of beam b's new point. The partition applies it at beam b's step in
period P + 1 in the way that the specification gives (Reloads and commits). Several bits of
commit may be high together. A word for beam b on the bus together with commit[b] is an error
of the sender, which steer never makes: it sends no word for a beam from its commit until four
periods after it.

Register map
------------

Byte addresses, 32-bit registers. Reserved bits read as zero and ignore writes. An address not
listed reads as zero and ignores writes, with PSLVERR low.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x44424601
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
     - [3:0] RUNNING (RO), [11:8] RANGE_ERR, [15:12] DWELL_ERR, [19:16] PHASE_ERR, one bit for
       each beam, sticky, cleared by writing 1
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
START_SAMPLE b takes its sample index. Each later point commits exactly its effective dwell
after the point before. Clearing BEAM_EN[b] stops the beam: steer sends BEAM_OFF on every
partition bus, RUNNING[b] falls, and from the sample after that word arrives the beam sends
zero. A configuration change of a running beam (calibration, ρ) takes effect at the next point
whose job starts after the write completes.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB access to a trajectory RAM and a steering job's read of it
     - the RAM serves one per clk_half cycle and the job's read goes first. A job reads its
       entry once, at its start, so it uses an APB write only if that write completed before
       the job started. Rewriting the entry of a running point does not change it.
   * - reload words and the commit of one beam
     - cannot meet: steer sends no word for a beam from its commit until four periods after it.
   * - commits of several beams in one period
     - each beam commits independently in that period.
   * - write and read of one delay RAM word at one edge
     - never happens: the read slots and D_min keep them apart (the specification, Read slots
       and the read-after-write rule), and ram_2p asserts it.
   * - writes of STATUS and a flag being set in one cycle
     - the flag is set; setting wins over clearing.
   * - write of CTRL and a commit in one cycle
     - the commit completes. A disable takes effect with the BEAM_OFF word that follows.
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

* While rst_n holds the core in reset, and until both sides of the handshake are idle after
  either reset, the slave completes every access in its first access cycle with PREADY and
  PSLVERR high, and the access has no effect.
* During presetn the slave's outputs are low. An access whose request reached the core before
  presetn completes in the core, with the address and data that the master gave it. Its
  response is lost.
* When rst_n falls during an access, the core forgets it. The slave answers PSLVERR unless it
  had already taken the acknowledge, in which case it completes normally with the held read
  data.
* Both sides are idle again at most four pclk cycles and six clk_bf cycles after the later reset
  has been released. In the first access cycle after that, an access is served normally.
