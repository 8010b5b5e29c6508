Porpoise-FEC specification
==========================

Porpoise-FEC is the receive FEC decoder and trigger datapath of one 100G port of the transport analyzer
ASIC. It takes the line's 128-bit word stream, finds the OTU4 frame, descrambles it, corrects the sixteen
interleaved RS(255,239) codewords of every row, tags each word with its place in the multiframe, and raises a
trigger when a programmed sequence of fields is seen. The block is hardened in ASAP7 as the flat level
``porpoise_fec`` with four ``fakeram_256x128`` macros as row buffers, and the ASIC carries four instances.

The ports, registers and control packets are specified in the interface specification (doc/interface.rst).
This document gives the function, the row schedule and the fixed latency, the sizes, the floorplan, the
clocks and resets, and the power plan.

Function
--------

Data enters on the west edge as 128-bit words qualified by ``rx_valid``. Byte 0 of a word is the first byte
on the line and is carried in ``rx_data[127:120]``. Bit 7 of a byte is sent first. The stream is byte-aligned
but not frame-aligned.

An OTU4 frame has four rows of 4080 bytes, which is 255 words a row and 1020 words a frame. Byte k of word w
of a row is OTU column 16w+k+1, so once the stream is frame-aligned, byte k of every word belongs to codeword
k of the row. Codeword k is byte k of words 0 to 254, and word w carries the coefficient of x^(254-w).

.. list-table:: Units in data-flow order
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - line input
     - Registers ``rx_data`` and ``rx_valid`` beside the west pins.
   * - frame aligner
     - Searches the window of the previous and current valid word for the FAS, runs the out-of-frame and
       in-frame rules, and rotates each aligned word out of the window.
   * - descrambler
     - Removes the frame-synchronous scrambling of ITU-T G.709 (clause 11.2), 128 bits a cycle.
   * - syndrome array
     - Sixteen codeword slices, each with sixteen 8-bit syndrome accumulators in each of two banks. The banks
       alternate by row.
   * - key-equation solver
     - One reformulated inversionless Berlekamp-Massey (riBM) array of 25 processing elements, with two
       interleaved codeword slots. It serves the sixteen codewords of a row in eight pairs.
   * - root counter
     - Two engines, one per solver slot, that count the roots of each new locator at 32 positions a cycle.
   * - row buffers
     - Four ``fakeram_256x128``. Frame row r is held in buffer r-1, word w at address w.
   * - latency line
     - Delays the buffer write enable and a row start mark so that the read side repeats the write pattern
       exactly.
   * - correction lanes
     - Sixteen Chien and Forney lanes, each with the two-bank locator store of its codeword. They correct the
       row as it leaves the buffer.
   * - output stage
     - Registers the corrected word with its row, word and MFAS tags and the correction flags.
   * - match units
     - ``MATCH_UNITS`` comparators of a masked 64-bit field at a programmed row, column and MFAS value.
   * - trigger sequencer
     - Four levels of match-hit sets and counts that fire ``trig_fire`` at a fixed offset from the word that
       completes the sequence.
   * - control interface and register file
     - Request and response packets on the fabric clock, a four-phase crossing to the core register file.

Frame alignment
~~~~~~~~~~~~~~~

The FAS is the six bytes F6 F6 F6 28 28 28 at the start of row 1. The aligner keeps a 32-byte window W made of
the previous valid word (W[0] to W[15]) and the current valid word (W[16] to W[31]). Idle cycles leave the
window unchanged. At offset o, for o from 1 to 16, the FAS is found when W[o] to W[o+5] equal the FAS, and
the aligned word is W[o] to W[o+15]. Offset 16 takes the current word whole. Every FAS position on the line is
seen at exactly one offset of exactly one window, and every aligned word ends in the current input word, so
no word waits for a later one.

The aligner has three states and a frame word counter that counts valid words modulo 1020.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - SEARCH
     - A valid word with the FAS at any offset moves to CONFIRM at the lowest such offset, and that word is
       frame word 0.
   * - CONFIRM
     - At the next frame word 0 (1020 valid words later) the FAS at the same offset moves to INFRAME and this
       word is admitted as frame word 0. Otherwise the state returns to SEARCH and the same word is searched
       again.
   * - INFRAME
     - Every valid word is admitted. A missing FAS at frame word 0 counts a miss, and a present one clears
       the count. The fifth consecutive miss returns to SEARCH at that word, which is not admitted and is
       searched again.

Admitted words form whole frames, because the in-frame state begins and ends at a frame boundary. Rows
enter the buffers, the syndrome array and the solver only as whole rows of 255 words. Words that arrive out
of frame are never output.

Descrambling
~~~~~~~~~~~~

The keystream a(n) starts with a(0) to a(15) all one and follows a(n) = a(n-1) xor a(n-3) xor a(n-12) xor
a(n-16), which is the generating polynomial 1 + x + x^3 + x^12 + x^16 with the register reset to all ones and
the output taken from its oldest stage. a(0) is applied to bit 7 of the MFAS byte (frame byte 6), and the
sequence runs over every later bit of the frame in line order. The six FAS bytes are not scrambled. The
descrambler holds the 16-bit state and advances it by 128 bits for each admitted word.

Decoding
~~~~~~~~

Arithmetic is in GF(2^8) with the field polynomial x^8+x^4+x^3+x^2+1 and alpha = 0x02. The code is
RS(255,239) with t = 8 and generator roots alpha^0 to alpha^15 (ITU-T G.709, Annex A).

Syndromes S_i = r(alpha^i), for i from 0 to 15, are accumulated by Horner's rule, one byte per codeword per
word. Word 0 loads each accumulator.

The solver is the riBM algorithm of Sarwate and Shanbhag ("High-speed architectures for Reed-Solomon
decoders", IEEE Transactions on VLSI Systems, 2001) with 3t+1 = 25 elements. The registers delta(0..24) and
theta(0..24) start with S_0 to S_15 in elements 0 to 15 and 1 in element 24, with k = 0 and gamma = 1. Each of
the 16 iterations computes

  delta_i' = gamma delta_(i+1) + delta_0 theta_i, for i = 0 to 24, with delta_25 = 0,

and, when delta_0 is not zero and k is not negative, theta_i' = delta_(i+1), gamma' = delta_0 and k' = -k-1.
Otherwise theta and gamma are kept and k' = k+1. The results are Lambda_i = delta_(8+i) for i = 0 to 8,
Omega_i = delta_i for i = 0 to 7, and the length L = (16-k)/2.

A codeword is flagged as uncorrectable when k is negative, which means L is above 8, or when the number of
roots of Lambda in GF(2^8) differs from L. The length must come from k, because a locator longer than nine
coefficients can look short once cut. For example, S_8 = 1 with every other syndrome zero gives
Lambda = 1 + x^9 and k = -2, and must be flagged.

In word w the lanes evaluate position j = 254-w at x = alpha^(-j) = alpha^(w+1). Where the codeword is not
flagged and Lambda(x) = 0, the byte is corrected by

  e = x^16 Omega(x) / Lambda_odd(x),

where Lambda_odd holds the odd terms of Lambda. This is Forney's formula for b = 0, and the factor x^16
comes from the riBM form of Omega. A flagged codeword passes uncorrected.

Output tags and trigger
~~~~~~~~~~~~~~~~~~~~~~~

Each output word carries its frame row, its word index in the row and the corrected MFAS byte of its frame.
Match units compare eight corrected bytes that start at a programmed column of a programmed row, under a
mask, and with an MFAS value and mask, so a multiframed overhead byte (PSI, for example) can be matched in
one frame of the multiframe. A field may straddle two words. A unit hits on the word that holds the field's
last byte.

The sequencer is armed by a register write. Each level waits for a count of hits from a set of units, and
the last programmed level fires ``trig_fire``. The hits of one word are applied in the order of their last
byte on the line, so one word may complete several levels, as a user reading the line in byte order would
expect. The trigger leaves exactly 8 cycles after the output word that completes the sequence.

Row schedule and latency
------------------------

Times are in core cycles. A word at the west pins in cycle t is in the input register in t+1, in the two
aligner stages in t+2 and t+3, and leaves the descrambler register in t+4. For a row, t0 and e are the cycles
of the input words that complete its first and its last word. The line guarantees e - t0 of at most 299 for
its own rows and at least one idle cycle in any 256, so the last words of two rows are at least 256 cycles
apart.

.. list-table:: Row schedule
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Cycles
     - Done by
   * - input register, aligner, descrambler, syndrome update
     - 5
     - e+5, all 256 syndromes of the row
   * - solver, 8 codeword pairs of 32 cycles, output register
     - 257
     - e+262, the last pair's Lambda and Omega
   * - root counter, 8 cycles and the count
     - 9
     - e+271
   * - locator store write
     - 1
     - e+272
   * - lane load, buffer read, sum, inverse, product, correction, output register
     - 8
     - first word at t0+N

The solver starts at each row's own end rather than in a fixed slot, and needs exactly 256 cycles a row,
which the 256-cycle spacing of row ends allows. The lanes load a row's locators at t0+572 at the earliest.
With e = t0+299 this must follow e+272, so N - 8 >= 299 + 272, which gives N >= 579.

**N = 580.** Every output word leaves exactly 580 cycles after the input word that completes it, whatever
the valid pattern. This is within the specification's limit of 584 and leaves one cycle of margin on the
store.

.. list-table:: Storage margins of a row with e - t0 <= 299
   :header-rows: 1
   :widths: 22 39 39

   * - Resource
     - Last use by row r
     - Next write by a later row
   * - syndrome bank
     - read by the solver until e+229
     - row r+2 from e+262 at the earliest
   * - locator store bank
     - read by the lanes at t0+572, at most e+318
     - row r+2 from about e+559 at the earliest
   * - row buffer
     - read until e+576
     - row r+4 from t0+1024 at the earliest, which is after e+725

After a slip the aligner keeps admitting frames at the old alignment for up to four frames, and their rows
straddle the line's rows, so an admitted row can span more than 299 cycles. Such a row cannot be corrected
within N. The latency line counts each row's span as the row is written and marks a row that is still open
300 cycles after its first word. A marked row's buffer is never read, and its lanes load no locators and
force their flags, so its words leave at N as zeros with every codeword flagged, and no cycle reads and
writes one row buffer. Every other row keeps the schedule above.

The block sustains one row every 256 cycles, 128 Gb/s at 1.0 GHz, against OTU4's 111.8 Gb/s (an average of
292 cycles a row at the line rate).

Size
----

The plan's size table estimated about 69,000 cells and 17,870 flops for eight match units. The first synthesis
of the full RTL counted 92,815 cells and 18,154 flops with eight units (run synth-1), and a match unit costs
about 1,300 to 1,430 cells rather than the planned 760. No value of ``MATCH_UNITS`` in its range of 4 to 12
brings the block near the statement of work's estimate of 50,000 cells, so ``MATCH_UNITS`` is 4, the nearest.

.. list-table:: Synthesized size with four match units
   :header-rows: 1
   :widths: 50 25

   * - Item
     - Count
   * - cells
     - 81,273
   * - flops (before the scan swap)
     - 17,501
   * - clock gates
     - 155
   * - buffers and inverters among the cells
     - 12,053
   * - macros
     - 4
   * - area, macros included
     - 18,237 um2

These figures come from ``make synth`` at commit d2a161a. They are the planned size of the block, and the
specification's limit of 100,000 planned cells covers them. Placement buffering and the scan flops add to the
cell area, and the outline is derived from the netlist that enters global placement.

Floorplan
---------

The core is a rectangle twice as wide (west to east) as tall, sized for 54% utilization of standard cells,
taps and macros over the core area of the netlist that enters global placement, with every flop counted as a
scan flop. The outline was set from the synthesized netlist and is fixed at RTL freeze (RTL of commit
ff4bdb0), from 17,501 flops counted at SDFHx1, 7,630 um2 of logic, 5,618 um2 of macros and about 5,470 taps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frozen outline
     - Size
   * - die
     - 274.752 x 139.860 um, 38,426.8 um2
   * - core
     - 270.432 x 135.540 um, 36,654.4 um2, at 53.98% starting utilization

The outline joins the specification's limits as a goal. ``flow/floorplan/outline.py`` holds it for every
later netlist, reports the utilization and stops the flow above 58%. The current RTL fills it to 54.44%
(14,179 um2 of standard cells and 17,648 flops). Data flows from west to east.

.. code-block:: text

                      north: ctl_*, fabric_clk, fabric_rst_n
   +------------------------------------------------------------------------+
   | line   | syndrome  |  control interface, register file     | lanes  | out  |
   | input  | slices    +---------------------------------------+ and    | tags |
   | FAS    | 0 (north) |  solver and root counter              | store  | match|
   | rotate | to        +---------------------------------------+ slices | trig |
   | descr. | 15        |  SRAM0  SRAM1  SRAM2  SRAM3           | 0..15  |      |
   |        | (south)   |  flush south, pins east               |        |      |
   +------------------------------------------------------------------------+
                 south: core_clk (middle), core_rst_n, scan_*, test_mode

- The ``rx_data`` pins run from byte 0 at the north end of the west edge to byte 15 at the south end, and the
  ``dec_data`` pins in the same order on the east edge, with the tags and ``trig_fire``.
- The registers of the syndrome array and of the correction lanes (store banks and lane registers) sit in 16
  horizontal codeword slices in the order of the west pins, ordered by bit within each slice. A script
  assigns and fixes their positions before global placement, and the other logic is placed around them.
  After routing each register must lie in its slice, within one row of its assigned position.
- The four macros stand in a row flush with the south core edge, mirrored so that their pins face east
  toward the lanes, with a channel east of each for pin access and the read capture registers. The macros
  block M1 to M4, so buses cross them on M5 to M7.
- Signals route on M1 to M7. M8 and M9 carry power only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1.0 ns
     - Enters at the middle of the south edge. The SRAM clock pins hang on the register tree.
   * - ``fabric_clk``
     - 4.0 ns
     - Enters at the north edge. Carries control packets only, and is asynchronous to ``core_clk``.

In the scan shift mode both clocks run at 100 MHz. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
every mode. Clock gates are instantiated through one wrapper around the ASAP7 ICG cell and cover the
syndrome banks, the solver, the root counter, the store banks, the lanes, the match units and the register
file. Each enable includes the synchronized reset of its domain, and the test enable is ``scan_en`` or
``test_mode``.

Signals crossing between the clocks are the request and acknowledge of the control handshake and the core's
reset state, each through a two-flop synchronizer. The held request and response fields are sampled only
after the handshake shows them stable, and every crossing path is bounded at 1.0 ns.

Clock tree
~~~~~~~~~~

``core_clk`` reaches 17,375 register clock pins and the four SRAM clock pins. 14,229 of the registers sit
behind 155 clock gates, so the gates decide the shape of the tree. Each gate's registers are split into leaf
groups, and every group gets its own copy of the gate, placed at the group's centre and joined to the
original gate's enable and test-enable nets. Gated and ungated registers then hang at the same depth, and
no branch needs delay to match a deeper one.

.. list-table:: ``core_clk`` sinks by unit (synthesized netlist of ff4bdb0)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Registers
     - Gated
     - Gates
   * - correction lanes (16)
     - 7,696
     - 6,576
     - 48
   * - syndrome array
     - 4,096
     - 4,096
     - 32
   * - latency line
     - 1,226
     - 0
     - 0
   * - buffer ports
     - 928
     - 912
     - 7
   * - key solver
     - 897
     - 847
     - 26
   * - match units (4)
     - 680
     - 640
     - 24
   * - root counter
     - 541
     - 530
     - 7
   * - frame aligner
     - 439
     - 248
     - 1
   * - register file, trigger sequencer, control plane
     - 374
     - 202
     - 9
   * - descrambler, line input, output stage
     - 498
     - 178
     - 1
   * - SRAM clock pins
     - 4
     - 0
     - 0

Every cell of the tree is LVT. From the pin to a register there are seven cells, and delay cells may add
two more:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Cell
     - Placement and load
   * - root
     - BUFx16f
     - At the ``core_clk`` pin in the middle of the south edge (x 142.7 um). Its net runs 70 um north
       through the channel between SRAM2 and SRAM3 to the core's centre.
   * - trunk 0 to 3
     - BUFx16f
     - One at the core's centre, then one at the centre of each half of its region, splitting the longer
       side: west and east (67.6 um away), south and north (33.9 um), west and east (33.8 um). The last
       level has eight buffers, one for each region of 67.6 x 67.8 um, and every register's path crosses
       the same trunk lengths.
   * - tap
     - BUFx12
     - At the centre of a group of leaf drivers of one region whose load, 2.13 fF for each gate's clock
       pin plus an estimate of the wire at 0.17 fF/um, stays under 32 fF (about ten leaf drivers).
   * - leaf driver
     - ICGx5 (gated), BUFx12 (ungated and SRAM)
     - At the centre of its leaf group, whose load, 0.46 fF for each register clock pin plus its wire,
       stays under 19 fF, no side over 30 um (about 17 registers). Each SRAM clock pin (25 fF) has a buffer
       of its own 3 um out from the pin.

The SRAMs stand at x 63.5, 92.9, 122.3 and 151.6 um, 16.7 um wide and 84 um tall from the south core edge,
with channels of 12.7 um between them. The core's centre (137.4, 69.9 um) and three more trunk points of
the south half lie on an SRAM, and the legaliser moves those buffers to the nearest free site, up to 12 um
(the west trunk-1 buffer goes from x 69.8 to 61.4 um). The delay cells below even out what that costs.

A gate whose registers span the block, such as the buffer ports' early write gate (136 registers from x 41
to 144 um), gets a dozen copies, and its enable net reaches every copy. A copy's clock arrives one leaf
stage (about 45 ps at SS) before its registers' clock, and the gate's enable setup at SS is 50 to 70 ps,
against 5 to 25 ps for a register, so the clock-gating checks need about 100 ps more slack than a path
between registers. Timing repair after the tree meets them on the placement estimate.

Early branches are delayed with BUFx2 cells (20 to 25 ps each at SS), first at the taps and then at the
leaf drivers, towards the 90th percentile of the branch means, only where a whole cell fits. Branches above
that percentile keep their arrival.

The tree's own figures on release run 4's placement, on the calibrated placement estimate, are the design
values:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - SS
     - FF
   * - insertion delay, all register clock pins
     - 277 to 367 ps
     - 172 to 235 ps
   * - port registers from their mean
     - 19.8 ps
     -
   * - register clock pin slew, worst (TT 42.6 ps)
     - 62.5 ps
     -

The insertion range is taken with the early derate on the earliest pin and the late derate on the latest,
so 10% of the insertion delay is on-chip variation. The port budgets of the constraints count from the
mean clock arrival at the port registers, so the insertion delay does not enter them; what matters at the
ports is each port register's distance from that mean, which the specification bounds at 50 ps. The port
registers' step (``flow/port_clock.tcl``) moves any port register more than 20 ps from that mean.

Routed together with the signals, trunk and tap nets that cross the lane slices go far round their
congestion, and whole regions of the tree arrive up to 60 ps late, differently from one routing to the
next. The global-route stage therefore routes the clock nets again after its routing of every net, with
only each other's wires on the grid, and then routes every other net around them. On the placement of the release run of 7fc6427 the tree reads 324.7 to 363.7 ps at
SS at the tree stage and 313.3 to 359.8 ps on the global routes, with the port registers within 16.2 ps of
their mean (runs/clock_tree.rst).

On that placement the tree has 1,342 cells: 345 buffers, 790 clock gates (155 gates and 635 copies) and 207
delay cells.

``fabric_clk`` clocks 126 registers of the control interface near the north edge. A BUFx16f at its pin
drives a trunk of one halving over the registers' own extent, taps and leaf buffers (15 cells, insertion
156 to 201 ps at SS).

The scan chains are split by clock (Scan). Each chain keeps its flops and follows the built tree. The
leaves come in the order of a walk down the tree that takes the later branch first at every fork, so that
consecutive flops share their deepest tree net, and the flops of a leaf follow a nearest-neighbour path.
Inside one tap the shift paths then go from a later leaf to an earlier one. Where a chain leaves one tap
for another, the capturing leaf can be the later one, and such a shift path gets hold buffers at global
route when its hold slack at any corner is under 30 ps, which covers the movement of hold slack between
global route and the routed block measured on release run 4 for paths that part high in the tree. Shift
paths below one tap are left to the 10 ps margin of the hold repair.

Resets
------

Each reset port is synchronized by two flops in its own domain and used as a synchronous reset, because no
ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the pin bypasses the synchronizer so that scan
capture can reset the logic. The core's reset state is also synchronized into the fabric domain. A fabric
reset reaches the core only by clearing the handshake's request.

Either reset must be held for at least 64 ns (16 ``fabric_clk`` cycles) with both clocks running. That covers
the two synchronizer stages of the reset's own domain and the return of the handshake to idle. For a core
reset, the fabric side must see the reset through two stages of its own and drop the request while the core
is still held. For a fabric reset, the core must see the request fall through its two request stages and
drop the acknowledge while the fabric side is still held.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core register returns to its reset value. The aligner searches again, the latency line is
       cleared, so no word is output until a new frame is confirmed, and the register file, counters and
       trigger return to their reset values. A control access in flight ends with a status 3 response, and
       no request is accepted until the core has left reset.
   * - ``fabric_rst_n`` alone
     - The packet parser and any pending response are dropped, and the handshake returns to idle. No core
       register changes, except by an access that the core had already started.
   * - both
     - Both of the above. After both resets end, the first request is accepted as soon as ``ctl_in_ready``
       rises.

Threshold voltage
-----------------

Flops and the clock tree use LVT cells. Logic is mapped to LVT and RVT, and SLVT is allowed on the critical
paths only, at most 28% of cells as the specification requires.

Power
-----

The grid has followpin rails on M1 and M2, straps on M5 and M6 that carry the rails up and reach the macros'
M4 supply pins, and the main mesh on M8 and M9. The supply enters at bump points on the M9 straps, not over
whole straps. The static drop must stay within 3% of the supply on each rail at the slow corner, counting
2.0 mW for each macro.

Scan
----

Full scan uses eight chains in the ``core_clk`` domain and one in the ``fabric_clk`` domain, stitched by
placement. ``scan_en`` and ``test_mode`` enter on the south edge. No chain ends on a synchronizer's first
stage.
