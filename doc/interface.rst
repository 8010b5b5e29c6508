Porpoise-FEC interface
======================

``porpoise_fec`` has a line input on the west edge, the decoded word stream and the trigger on the east edge,
the control packet ports on the north edge, and clocks, resets and test ports on the south and north edges.
Every output is driven by a flop. This document gives everything that is seen at the ports and in the
registers, with the outcome wherever two requests meet on one register or resource.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Parameter
     - Default
     - Meaning
   * - ``MATCH_UNITS``
     - 4
     - Number of match units, 4 to 12. Throughput and latency do not depend on it. The default is the value
       that the block is hardened with.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 250 MHz, asynchronous to ``core_clk``.
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low.
   * - ``rx_data``
     - in
     - 128
     - core
     - Line word. Byte 0, the first on the line, is in bits 127:120, and bit 7 of a byte is sent first.
   * - ``rx_valid``
     - in
     - 1
     - core
     - ``rx_data`` holds a word.
   * - ``dec_data``
     - out
     - 128
     - core
     - Descrambled and corrected word, in the byte order of ``rx_data``.
   * - ``dec_valid``
     - out
     - 1
     - core
     - ``dec_data`` and the tags hold a word.
   * - ``dec_row``
     - out
     - 2
     - core
     - Frame row minus one (0 for row 1).
   * - ``dec_word``
     - out
     - 8
     - core
     - Word index in the row, 0 to 254. Byte k of word w is OTU column 16w+k+1.
   * - ``dec_mfas``
     - out
     - 8
     - core
     - Corrected MFAS byte of the word's frame.
   * - ``dec_locked``
     - out
     - 1
     - core
     - The aligner is in frame. This is a status level, registered but not delayed with the data. It changes
       5 cycles after the input word at which the aligner enters or leaves the in-frame state.
   * - ``dec_corrected``
     - out
     - 16
     - core
     - Bit k is set when byte k of this word was corrected.
   * - ``dec_uncorrectable``
     - out
     - 16
     - core
     - Bit k is set on every word of a row whose codeword k is flagged as uncorrectable.
   * - ``trig_fire``
     - out
     - 1
     - core
     - One-cycle pulse, exactly 8 cycles after the ``dec_valid`` cycle of the word that completes the
       trigger sequence.
   * - ``ctl_in_data``
     - in
     - 32
     - fabric
     - Request packet word.
   * - ``ctl_in_valid``
     - in
     - 1
     - fabric
     - ``ctl_in_data`` holds a word.
   * - ``ctl_in_last``
     - in
     - 1
     - fabric
     - The word is the last of its packet.
   * - ``ctl_in_ready``
     - out
     - 1
     - fabric
     - The block takes the word in this cycle if ``ctl_in_valid`` is high.
   * - ``ctl_out_data``
     - out
     - 32
     - fabric
     - Response packet word.
   * - ``ctl_out_valid``
     - out
     - 1
     - fabric
     - ``ctl_out_data`` holds a word.
   * - ``ctl_out_last``
     - out
     - 1
     - fabric
     - The word is the last of its packet.
   * - ``ctl_out_ready``
     - in
     - 1
     - fabric
     - The receiver takes the word in this cycle if ``ctl_out_valid`` is high.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, static during a test session. Held low in functional operation.
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``core_clk`` and chain 8 on ``fabric_clk``.
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs. Tied low in the RTL and connected when the chains are stitched in layout.

Line input and decoded output
-----------------------------

A word is taken in every cycle in which ``rx_valid`` is high. The line must deliver each OTU4 row of 255 words
within 300 cycles, so that the input word that completes the row's last word comes at most 299 cycles after
the one that completes its first, and leave at least one idle cycle in any 256. Frame alignment, descrambling
and decoding are described in the specification.

Only words of an OTU4 frame that the aligner has admitted in frame are output, each exactly **N = 580**
cycles after the cycle in which the input word that completes it was at the pins. A word that is completed by
input word t is output in cycle t+580 with ``dec_valid`` high, and ``dec_valid`` is low in every other cycle,
so the output repeats the input's valid pattern. Words that arrive while the aligner searches or confirms are
not output.

``dec_uncorrectable[k]`` is set on all 255 words of a row when codeword k is flagged. A flagged codeword
leaves uncorrected, and its ``dec_corrected[k]`` stays low. ``dec_mfas`` carries the corrected MFAS byte
(frame byte 6) on every word of the frame, including word 0 of row 1 itself. It is 0 after a core reset until
the first frame leaves.

A row that the aligner admits with its last word completed more than 299 cycles after its first, which can
happen for up to four frames after a slip, cannot be corrected within N. Each of its 255 words still leaves N
cycles after the input word that completes it, with ``dec_valid``, ``dec_row`` and ``dec_word`` as for any
row, ``dec_data`` zero, ``dec_corrected`` 0 and ``dec_uncorrectable`` 0xFFFF. When it is row 1 of its frame,
``dec_mfas`` is 0 on the words of that frame. UNCORRECTABLE gains 16 for the row and CORRECTED nothing, and
the match units see its zero data.

Control packets
---------------

Packets move on ``fabric_clk`` with valid and ready. A word moves in a cycle in which valid and ready are both
high, and ``last`` marks the final word of a packet.

.. list-table:: Request header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:28
     - Opcode: 1 write, 2 read.
   * - 23:16
     - Tag, returned in the response.
   * - 11:0
     - Register address.

Other bits are ignored. A write packet is the header followed by one data word with ``last`` high. A read
packet is the header alone with ``last`` high.

.. list-table:: Response header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:28
     - Opcode of the request.
   * - 27:24
     - Status: 0 done, 1 unmapped address or write to a read-only register, 2 malformed packet, 3 aborted
       by a core reset.
   * - 23:16
     - Tag of the request.
   * - 11:0
     - Address of the request.

Other bits are 0. A read with status 0 returns the header and one data word, with ``last`` on the data word.
Every other response is the header alone with ``last`` high.

.. list-table:: Request cases
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - write to a mapped read-write register
     - The register is written, status 0.
   * - write to CORRECTED, UNCORRECTABLE or FRAME_LOSS
     - The counter is cleared, status 0.
   * - write to ID, CONFIG or STATUS
     - Nothing changes, status 1.
   * - read of a mapped register
     - Status 0 and the register's value.
   * - read or write of an unmapped address
     - Nothing changes, status 1, no data word.
   * - opcode other than 1 or 2
     - Malformed. Words are taken up to and including the one with ``last`` high, nothing changes, status 2
       whatever the address.
   * - write header with ``last`` high
     - Truncated, so malformed as above.
   * - packet longer than its opcode's length
     - Malformed as above. No access is made even though the first words were well formed.

One access is handled at a time. ``ctl_in_ready`` falls in the cycle after the last word of a request is taken
and rises again after the last word of its response has been taken. It stays high between the words of a
request. The response header of a read or write is offered 4 or 5 ``fabric_clk`` cycles after the request's
last word is taken, or one cycle later when the request is sampled one edge late (Meeting rules). A malformed
packet does not reach the core, and its response is offered from the edge that takes its last word.
``ctl_in_ready`` rises within 3 ``fabric_clk`` cycles after the response's last word is taken. While
``ctl_out_valid`` is high and ``ctl_out_ready`` is low, the response word and ``ctl_out_last`` stay unchanged.
The order of responses is the order of requests.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0, and every read-write field resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - read only
     - 0x50464543.
   * - 0x001
     - CONFIG
     - read only
     - [7:0] ``MATCH_UNITS``, [11:8] number of trigger levels (4), [25:16] latency N (580).
   * - 0x002
     - STATUS
     - read only
     - [0] in frame (for a read executed in cycle X, the state after the input word of cycle X-4), [1] armed,
       [2] fired, [5:4] current trigger level. After a fire or a disarm the level field keeps the level at
       which the sequencer stopped. Fired stays set until arm is written with 1, and a write of arm = 0 leaves
       it unchanged.
   * - 0x003
     - CORRECTED
     - read, write clears
     - Corrected symbols, the sum of ``dec_corrected`` bits over output words. Saturates at 2^32-1.
   * - 0x004
     - UNCORRECTABLE
     - read, write clears
     - Flagged codewords, counted on word 0 of each output row. Saturates.
   * - 0x005
     - FRAME_LOSS
     - read, write clears
     - Times the aligner left the in-frame state. Saturates.
   * - 0x010
     - TRIG_CONTROL
     - read-write
     - [0] arm: writing 1 arms the sequencer at level 0 and clears fired, writing 0 disarms, and a read
       returns the armed state. [9:8] LAST, the last level used (0 to 3).
   * - 0x011 + l
     - LEVEL l, l = 0 to 3
     - read-write
     - [11:0] SET, the match units whose hits this level counts (bits at or above ``MATCH_UNITS`` read 0).
       [23:16] COUNT, the number of hits that completes the level (0 acts as 1). A COUNT written below the
       hits that the current level has already counted completes the level on its next hit.
   * - 0x100 + 8u
     - MATCH u VALUE_HI
     - read-write
     - VALUE[63:32]. VALUE[63:56] is compared with the field's first byte.
   * - 0x101 + 8u
     - MATCH u VALUE_LO
     - read-write
     - VALUE[31:0].
   * - 0x102 + 8u
     - MATCH u MASK_HI
     - read-write
     - MASK[63:32], 1 compares the bit.
   * - 0x103 + 8u
     - MATCH u MASK_LO
     - read-write
     - MASK[31:0].
   * - 0x104 + 8u
     - MATCH u POSITION
     - read-write
     - [11:0] COLUMN of the field's first byte (1 to 4073), [13:12] ROW (frame row minus one), [31] ENABLE.
   * - 0x105 + 8u
     - MATCH u MFAS
     - read-write
     - [7:0] MFAS value, [15:8] MFAS mask (1 compares the bit).

Match units exist for u below ``MATCH_UNITS``. The addresses of other units are unmapped.

Match units
~~~~~~~~~~~

The field of unit u is the eight corrected output bytes at columns COLUMN to COLUMN+7 of row ROW. Its last
byte is in word (COLUMN+6) div 16 at byte position (COLUMN+6) mod 16, and that byte position alone is the
hit's key. The unit hits on the output word that holds the last byte when ENABLE is set, the masked bytes
equal VALUE, and the masked ``dec_mfas`` of that word equals the masked MFAS value. A COLUMN of 0 or above
4073 never hits.

Trigger sequencer
~~~~~~~~~~~~~~~~~

While armed, the sequencer counts the hits of the units in the current level's SET. The level completes on
its COUNT-th hit, and the next level starts. The hits of one word are applied in key order, and on an equal
key in unit order. A level that starts in a word counts only the hits of that word that come after the hit
that completed the previous level, so one word can complete several levels. When level LAST completes,
``trig_fire`` pulses 8 cycles after that word's ``dec_valid`` cycle, fired is set and the sequencer disarms.
Hits after the completing hit in the same word are not counted.

Meeting rules
~~~~~~~~~~~~~

An access reaches the core registers through the request synchronizer. Counting the ``core_clk`` rising edges
that follow the ``fabric_clk`` edge at which the last word of the request is taken, the synchronizer samples the
request at edge 1, the access is loaded at edge 3 and decoded in the cycle that edge 3 starts, and it is executed
in the cycle that edge 4 starts, the execute cycle (X below). A written register holds its new value from
edge 5. When the ``fabric_clk`` edge comes within the synchronizer's resolving time of the next ``core_clk``
edge, the request can be sampled one edge later, which delays every later step by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - counter clear and an increment in the same cycle
     - The counter holds that cycle's increment, which is that of the word output in the cycle before
       (CORRECTED, UNCORRECTABLE) or of the loss at the input word four cycles before (FRAME_LOSS). A clear
       executed in X thus keeps the count of the word output in X-1.
   * - counter read while it counts
     - The read returns the value before that cycle's increment, and no increment is lost. A read executed
       in X thus counts the words output up to X-2, or for FRAME_LOSS the losses at input words up to X-5.
   * - settings write to a match unit while words are matched
     - The word output in the execute cycle is compared with the old setting, and every word output from
       edge 5 on with the new one. A POSITION write that changes the unit's key orders the hits of the word
       output in the execute cycle by the new key, although that word is compared at the old position.
   * - settings write to a level while words are matched
     - SET and COUNT are applied together. Words output up to X-5 use the old setting and words from X+4
       the new one, and each word in between sees one of the two whole.
   * - arm or disarm write (TRIG_CONTROL, with LAST) while words are matched
     - The same rule holds. Words output up to X-5 are finished by the old sequence, with the old LAST, and
       can still make ``trig_fire`` pulse. Words from X+4 count in the new sequence, or in none after a
       disarm, and each word in between counts whole in one of the two. After a disarm, words that the old
       sequence finishes can still complete levels or fire, and STATUS then shows fired set and armed clear.
   * - arm write in the cycle in which the sequencer fires
     - ``trig_fire`` still pulses, and the sequencer is left armed at level 0 with fired clear.
   * - STATUS or TRIG_CONTROL read while words are matched
     - A read executed in X reflects every word output up to X-6 and none output after X-3. It may see a
       word in between with only some of its hits applied.
   * - request on ``ctl_in`` while a response is pending
     - Not accepted (``ctl_in_ready`` low) until the response has been taken.

Resets
------

Either reset must be held low for at least 64 ns with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Seen at the ports
   * - ``core_rst_n``
     - ``dec_valid``, ``dec_locked`` and ``trig_fire`` are low from the third ``core_clk`` edge after the
       assertion until a new frame is confirmed after the reset ends. Registers and counters return to their
       reset values. ``ctl_in_ready`` and ``ctl_out_valid`` are low from the fourth ``fabric_clk`` edge after
       the assertion at the latest until the fabric side has seen the core leave reset. A packet still
       arriving pauses and is executed after the reset. A request whose last word was taken before
       ``ctl_in_ready`` fell, and whose response had not started when the reset was asserted, is answered with
       status 3. Where the core executed it before the reset, its usual response (status 0 or 1) may come
       instead, and the reset still clears what a write set. Every response, status 3 included, is offered
       once the fabric side has seen the core leave reset, and one that had started is offered again
       unchanged. The first line word taken after the release is the one at the pins in the cycle that the
       second ``core_clk`` edge after the release starts. The aligner's window starts empty, so that word is
       searched at offset 16 alone.
   * - ``fabric_rst_n``
     - ``ctl_in_ready`` and ``ctl_out_valid`` are low from the third ``fabric_clk`` edge after the assertion, a
       pending response is dropped, and the core registers keep their values, except where the core had
       already started an access, which then completes. The next request is taken once ``ctl_in_ready``
       rises.
   * - both
     - As both rows above.

Edges are counted from the first one after the assertion or release. An assertion or release within a
synchronizer's resolving time of an edge can be seen one edge later.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are low. In scan shift both are high, and both clocks
run at 100 MHz. Chain i shifts from ``scan_in[i]`` to ``scan_out[i]`` on the rising edge of its clock.
