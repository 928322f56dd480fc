Trial synthesis and the choice of E
===================================

Both levels were synthesized at the slow corner from the RTL of commit 89d9ba8, with
ELEMENTS_PER_PART set to 2, 3, 4 and 5 in a copy of the package (``make synth-part synth-top``,
four threads each). The outline follows from ``scripts/outline_estimate.py``, which places the
partitions and the top region of the planned L at 62% starting utilization.

.. list-table::
   :header-rows: 1

   * - E
     - partition cells
     - partition flops
     - partition cell area (µm²)
     - partition RAM area (µm²)
     - top cells
     - top cell area (µm²)
     - partition outline (µm)
     - L (mm²)
   * - 2
     - 22,344
     - 3,368
     - 349,984
     - 192,533
     - 15,247
     - 250,165
     - 1,510 x 579
     - 4.97
   * - 3
     - 33,612
     - 4,987
     - 523,660
     - 288,800
     - 16,576
     - 278,155
     - 1,510 x 868
     - 6.79
   * - 4
     - 44,840
     - 6,570
     - 697,888
     - 385,066
     - 17,873
     - 301,726
     - 1,510 x 1,157
     - 8.62
   * - 5
     - 56,303
     - 8,189
     - 870,139
     - 481,333
     - 19,162
     - 330,914
     - 1,510 x 1,444
     - 10.44

Cells are counted without buffers. The top's figures leave out its four partitions.

The partition is about 60% larger than planned at every E. The plan took 0.43 mm² of cells at
E = 4, where synthesis gives 0.70 mm². Flops are 6,570 against about 5,150, mostly in the Farrow
pipeline (about 1,900), and the 40 multipliers of the Farrow filters and complex weights take
about 0.22 mm². Both follow from the specified arithmetic and the fixed latency.

Decision. E = 4 and E = 5 put the L over 7 mm², and the fallback floorplan (about 0.2 mm² less)
does not change that. Of E = 2 and E = 3, E = 3 comes nearest to the estimates: 33,612 cells a
partition against 28,000 (E = 2 gives 22,344), 16,576 at the top against 22,000, and 151,024 in
all against about 134,000 (E = 2 gives 104,623). ELEMENTS_PER_PART is therefore 3, for 12
elements, and the L is 6.79 mm² at the starting utilization, 3% inside the limit.

Not checked here: timing beyond synthesis's own estimate (it reported the clock met at every E),
and placement. The outline is an estimate from synthesized areas until the floorplan measures it.
