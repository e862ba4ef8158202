CORVUS-SKE interface
====================

The engine has three interfaces in normal operation: the sample stream from
the capture buffer on the west edge, the skew word to the corrector on the
east edge, and the register ring on the south edge. Scan and the two clocks
and resets complete the port list. Every output leaves a register and every
input is registered near its pin.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 625 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - beat qualifier
   * - ``smp_first``
     - in
     - 1
     - ``clk``
     - first beat of a window
   * - ``smp_last``
     - in
     - 1
     - ``clk``
     - last beat of a window
   * - ``smp_i``
     - in
     - 16
     - ``clk``
     - two I samples, bits 7:0 the earlier
   * - ``smp_q``
     - in
     - 16
     - ``clk``
     - two Q samples, bits 7:0 the earlier
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - the engine takes beats
   * - ``skw_valid``
     - out
     - 1
     - ``clk``
     - a skew word waits
   * - ``skw_data``
     - out
     - 16
     - ``clk``
     - skew word, Q2.14 samples, the delay to apply to Q
   * - ``skw_ready``
     - in
     - 1
     - ``clk``
     - the corrector takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame byte from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - frame byte to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - frame byte
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 9
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs

Timing at the ports
-------------------

Port delays count from the mean clock arrival at the port registers. The
delays outside the block are given in ps, not as shares of the period,
because the capture buffer's channel and the corrector's wiring do not get
faster when the core clock does. They are the specification's 45% and 40%
of 678 ps, and both speed grades use them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum delay outside the block
     - minimum
   * - ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_i``, ``smp_q`` (in)
     - ``clk``
     - 305.1 ps
     - 0
   * - ``smp_ready`` (out), ``skw_valid``, ``skw_data`` (out), ``skw_ready`` (in)
     - ``clk``
     - 271.2 ps
     - 0
   * - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out), functional mode
     - ``clk``
     - 271.2 ps
     - 0
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 2.5 ns
     - 0

The budgets that the constraints derive from the period follow the grade:

.. list-table::
   :header-rows: 1

   * - budget
     - 625 ps grade
     - 678 ps grade
   * - tile spine inputs and outputs, tile scan ports (half the period)
     - 312.5 ps
     - 339 ps
   * - reset assertion and the ring bridge's synchronizer inputs and answer word (one period, both modes)
     - 625 ps
     - 678 ps
   * - ring bridge request word (fixed)
     - 1,000 ps
     - 1,000 ps

Sample stream
-------------

``smp_ready`` rises once a pass's coefficients are loaded in every tile. A
beat is taken at a rising edge of ``clk`` where ``smp_valid`` and
``smp_ready`` are both high.

* A taken beat with ``smp_first`` opens a window. Its earlier sample is
  sample 0.
* The taken beat with ``smp_last`` closes the window, and ``smp_ready`` is low
  from the next cycle until the next pass is loaded. A beat with both markers
  is a window of one beat.
* A taken beat without ``smp_first`` while no window is open is ignored.
* A taken beat with ``smp_first`` inside an open window starts the window
  again, and the beats before it are discarded.
* A window that reaches 8,192 beats without ``smp_last`` is closed by its
  8,192nd beat, and STATUS.TRUNCATED is set. A taken beat with
  ``smp_first`` starts the window again even as its 8,192nd beat.
* Beats while ``smp_ready`` is low are ignored.

A taken beat reaches the first register of every tile exactly 4 cycles after
the edge that takes it at the port.

Skew word link
--------------

``skw_valid`` rises with a new word in ``skw_data``. Both hold until an edge
of ``clk`` at which ``skw_ready`` is high, and ``skw_valid`` falls after it.
No search starts while a word waits, so a new result never overwrites one.
The core reset drops ``skw_valid``.

STATUS.STALLED is set at an edge of ``clk`` where ``skw_valid`` is high and
``skw_ready`` is low, that is, wherever the corrector held a word back. It
stays set until the core reset, which clears it, and is 0 after reset.

Register ring
-------------

Frames
^^^^^^

A frame is seven bytes on consecutive ``ring_clk`` cycles with the valid bit
high. Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - command: bit 0 write, bit 7 zero
     - command: bit 0 as requested, bit 7 one, bits 5:4 status, other bits
       zero
   * - 1
     - hop count
     - zero
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data (any value for a read)
     - read data, or the data written as sent

A node forwards a response unchanged. It forwards a request whose hop count
is not zero with the count lowered by one, and takes a request whose count is
zero. Forwarded bytes leave ``ring_out`` two cycles after they enter
``ring_in``. A frame whose valid bit falls before the seventh byte is
discarded by the node it addresses. A fragment of one byte, which carries no
hop count, is forwarded.

The response's first byte is on ``ring_out`` 8 cycles of ``ring_clk`` after
the request's last byte was on ``ring_in``.

The ring carries one request at a time. The master sends the next request
only after the response to the previous one has returned, or 256 cycles of
``ring_clk`` after sending it when a response was lost in a reset. A frame
that reaches this node while it holds a request, from its first byte to the
last byte of its response, is dropped.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - the core is in reset, nothing was done, read data is zero
   * - 2
     - unknown address or a write to a read-only register, nothing was done

A read answered with status 1 or 2 carries zero data, and a write carries its
data as sent, whatever the status.

Registers
^^^^^^^^^

Reset values are given for N = 40. Registers are 32 bits wide. Unused bits read as zero and ignore writes. A
write takes effect at the start of the next search, because the controller
takes a copy of every setting when a search starts.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x534B2802
     - [31:16] 0x534B, [15:8] N, [7:0] version 2 (release 1.3; version 1
       had no STALLED bit)
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - [0] ENABLE: run searches back to back
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] BUSY: a search runs, from its start until its skew word is
       produced, [1] WORD_WAITING, [2] FIT_FLAG of the last search,
       [3] TRUNCATED (sticky until reset), [4] STALLED (sticky until
       reset: a word was held back by ``skw_ready``), [31:16] searches
       completed, counted when the skew word is produced
   * - 0x03
     - COARSE_START
     - RW
     - 0xC004
     - [15:0] Q2.14 delay of coarse hypothesis 0
   * - 0x04
     - COARSE_STEP
     - RW
     - 0x0333
     - [15:0] Q2.14 coarse spacing
   * - 0x05
     - FINE_STEP
     - RW
     - 0x0300
     - [15:0] Q2.14 fine spacing
   * - 0x06
     - HYP_ENABLE
     - RW
     - 0xFFFFFFFF
     - [31:0] one bit per hypothesis, hypotheses 0 to 31
   * - 0x07
     - RESULT
     - RO
     - 0
     - [15:0] last skew word, [16] its fit flag, [31:24] fine winner
   * - 0x08
     - COARSE_RESULT
     - RO
     - 0
     - [15:0] coarse winner's delay, [31:24] coarse winner, written when
       the coarse pass's scores are in
   * - 0x09
     - HYP_ENABLE_HIGH
     - RW
     - 0x000000FF
     - [N-33:0] hypotheses 32 to N-1. Present only when N is above 32,
       otherwise an unknown address
   * - 0x40 + g
     - SCORE[g]
     - RO
     - 0
     - corrected score of hypothesis g in the last completed pass

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a setting while a search runs
     - the running search keeps its copy, the next search uses the new value
   * - coefficient load against a window start
     - cannot meet: ``smp_ready`` rises only after the load has reached every
       tile, and beats before that are ignored
   * - window start while scores return
     - cannot meet: ``smp_ready`` is low until the scores are in and the next
       pass is loaded
   * - new result while ``skw_ready`` is low
     - the next search does not start, the word is held, STATUS.STALLED is
       set
   * - ring access during a core reset
     - answered with status 1, nothing done
   * - ring request outstanding at a ring reset
     - performed completely or not at all, response lost
   * - ring read of SCORE[g] while scores arrive
     - returns the previous pass's value or the new one, each whole. The
       corrected scores are written in hypothesis order, one a cycle, so
       SCORE[g] takes its new value exactly one cycle of ``clk`` after
       SCORE[g-1]

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, not registered
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the spine, registered
   * - ``tile_id``
     - in
     - 3
     - tied at the top, taken into the first index register while ``rst_n``
       is asserted, which the coefficient routing and the score slot read
   * - ``stream_valid``, ``stream_first``, ``stream_last``
     - in
     - 1 each
     - taken beat and its markers (only taken beats are sent)
   * - ``stream_i``, ``stream_q``
     - in
     - 16 each
     - samples, bits 7:0 the earlier
   * - ``coef_valid``
     - in
     - 1
     - a coefficient word for hypothesis ``coef_index``
   * - ``coef_index``
     - in
     - 6
     - global hypothesis index g
   * - ``coef_data``
     - in
     - 35
     - [7:0] c0, [15:8] c1, [23:16] c2, [31:24] c3, [33:32] m, [34] enable
   * - ``score_valid``
     - out
     - 1
     - a score in this tile's slot, zero outside it
   * - ``score_index``
     - out
     - 6
     - global hypothesis index, zero outside the slot
   * - ``score_data``
     - out
     - 32
     - score, zero outside the slot
   * - ``scan_en``
     - in
     - 1
     - not registered
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chains 0 to 7

A tile stores a coefficient word when ``coef_index`` lies in
``tile_id * H`` to ``tile_id * H + H - 1``. After the beat with
``stream_last`` enters a tile, the tile sends its H scores on H consecutive
cycles starting ``SCORE_DELAY + tile_id * H`` cycles later. SCORE_DELAY is
a constant of the RTL, derived from the magnitude unit's timing in
``ske_pkg``: the drain of 7 cycles, the 16 * H + 15 cycles from the
magnitude unit's start to its last score, and one more, which gives 103 at
H = 5. The top ORs the eight return buses together.
