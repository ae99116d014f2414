Colusa-C2C interface
====================

Colusa-C2C is one macro of the array-mode cell-to-cell compare engine. It takes one 256-pixel stripe of a TDI swath from the sensor receiver at its north edge, keeps the last 128 rows, and for each center row sends four signed differences a cycle to the defect detector at its south edge. Configuration and status are reached over AHB-Lite on the fabric clock. Eight copies abut east to west and pass a row-sync bundle and a running count of nonzero outputs along the chain.

This document gives everything that is seen at the ports and registers. The function and its arithmetic are defined in the Colusa-C2C design plan, sections Function and Correction. Release 4.0 behaves at its ports and registers exactly as release 3.0 does; it differs only in its outline and pin offsets, which the integration notes give.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, in functional operation from 96.9 MHz (10.32 ns) up to 117.5 MHz (8.51 ns) in releases 1.0 to 2.1 and up to 133.3 MHz (7.50 ns) in releases 3.0 to 6.1, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a two-flop synchronizer on ``clk``
   * - ``hclk``
     - in
     - fabric clock, 62.5 MHz (16.0 ns), asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - fabric reset, active low, deasserted synchronously to ``hclk`` as AHB-Lite requires, used without a synchronizer

Every port except the AHB-Lite slave belongs to ``clk``. A core reset alone does the following.

* The line buffer state, the row sequencer, the lanes, the cascade and every configuration register return to their reset values. The line buffer contents are not cleared, but no row written before the reset is read after it.
* ``pix_ready``, ``diff_valid``, ``east_count_valid`` and ``east_row_sync`` are low from the assertion of ``rst_n`` until software enables the block again.
* Accesses to core registers (every register except ID) get ERROR while the AHB-Lite slave sees the core in reset, as given below.
* A memory test run stops, and its results read as not run (section Memory test).

The slave sees the core reset only through ``core_ready``, a two-flop synchronizer on ``hclk`` fed by ``core_active``, the output of the core reset synchronizer of ``hclk``. ``core_active`` falls with ``rst_n`` and rises at the second ``hclk`` edge after ``rst_n`` rises.

The windows below count rising edges of ``hclk`` from the edge of ``rst_n``. Edge 1 is the first edge after it and edge 0 the last edge before it. An access completes at the edge at which the master samples ``ahb_hreadyout`` high. For an ERROR response that is the second edge after the one at which ``ahb_hresp`` rises. Every completion in this section is given at that edge.

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - access to a core register
     - outcome
   * - falls
     - waiting for the core, its acknowledge in time
     - Completes with the core's answer at edge 1, 2 or 3. If that answer is an ERROR for a rejected write, the access completes at edge 2, 3 or 4, or at edge 1 if the master sampled the first ERROR cycle at edge 0.
   * - falls
     - waiting for the core, its acknowledge not in time
     - Ends with ERROR at edge 5.
   * - falls
     - address phase sampled at edge 1 or 2
     - Taken, but its request never reaches the core. Ends with ERROR at edge 5.
   * - falls
     - address phase sampled at edge 3 or later while ``rst_n`` is low
     - Ends with ERROR two edges after its address phase.
   * - rises
     - address phase sampled at edges 1 to 4
     - Ends with ERROR two edges after its address phase.
   * - rises
     - address phase sampled at edge 5 or later
     - Completes normally. The request line to the core rises no earlier than edge 10, six cycles after ``core_ready`` rises, so the first access takes extra wait states.

An access waits for the core when its address phase was sampled at edge 0 or earlier and it completes after edge 0. Its acknowledge is in time when the slave acted on it at the edge before edge 0, or when the first stage of the acknowledge synchronizer samples the core's acknowledge of that access high at edge 0. The core's acknowledge falls with ``rst_n``, so that stage samples it low from edge 1, and the slave can act on it no later than edge 2. An address phase sampled at edge 1 or 2 after the fall follows its row of the table even when a short pulse of ``rst_n`` has already ended. When ``rst_n`` changes within the setup or recovery window of edge 1, the synchronizers can take the change one edge later, and every edge number above, edge 0 and edge 10 included, then moves one edge later. An address phase sampled at edge 5 after the rise can therefore get either response.

A read that completes with the core's answer after ``rst_n`` falls returns the value that the core gave before the reset. A write that completes with OKAY in the same way was done by the core before the reset, and the reset then returns the register to its reset value, so software sees OKAY for a write that leaves no lasting effect. After its reset the core takes a request only once it has seen the request line low, so a request that is still high when the core reset ends is not done a second time.

A core reset also clears the request line to the core at once. The line comes from one flip-flop, which a core reset or a fabric reset clears asynchronously and which at each ``hclk`` edge otherwise takes the slave's next request while the request is not blocked. The flip-flop that blocks it is set asynchronously by ``core_active`` and is released only at an edge at which ``core_ready`` is low, where the slave also drops its request, so the line stays low at that edge whether ``core_ready`` is low at one edge or at several. A request that the slave raises at edge 1 or 2 after the fall, before it sees the reset, therefore never reaches the core, even one that has already left a short reset. The line into the core's synchronizer changes only at an ``hclk`` edge or falls at a reset, so it cannot pulse. In release 5.3 and earlier the line was a gate of the request and the block, which both fall at the edge that releases the block, and where the block reached the gate first the line pulsed high for the difference of the two paths, so a core clock edge within the pulse could take a write of an access that ended with ERROR. A write in an access that ends with ERROR is either not done at all or done whole before the core reset, which then returns the register to its reset value.

``rst_n`` needs no minimum pulse width beyond that of the flip-flops' asynchronous clear in the cell library. Any pulse clears ``core_active``, which then stays low until the second ``hclk`` edge after ``rst_n`` rises, so ``core_ready`` is low for at least one cycle and the slave sees every core reset. The core reset synchronizer on ``clk`` likewise holds the core in reset until the second ``clk`` edge after the rise, and the request line is cleared at the fall. The testbench applied pulses of 1.3 to 80 ns, in zero-delay simulation only (run record "Testbench on the restated reset windows").

In scan test ``test_mode`` bypasses both reset synchronizers, so the slave sees ``rst_n`` rise two edges earlier. The functional windows above assume ``test_mode`` at 0.

No signal that changes asynchronously to ``hclk`` reaches the slave's synchronous logic except through a synchronizer. The state, read data, request and holdoff registers of the slave are reset by ``ahb_hresetn`` alone, and their next-state logic reads only AHB-Lite inputs timed to ``hclk``, registers of the slave, the second stages of the synchronizers of the core reset state and of the acknowledge, and the core's response registers. The asynchronous fall of ``rst_n`` therefore reaches the slave only at the first stage of its synchronizer, which has a cycle to settle, and every flip-flop of the slave samples the same value of the second stage, so the three state bits cannot mix two states into a one-cycle ERROR. The direct uses of the core reset synchronizer's output are the asynchronous set of the flip-flop that blocks the request line and the asynchronous clear of the request line's flip-flop, whose output goes only to the request synchronizer in the core.

The core's response registers load only at the ``clk`` edge at which the core takes a request, and the core's acknowledge rises at the same edge. The core takes a request only in the first cycle in which it sees it high, which is decided by the request synchronizer, without reset, and the previous sample of the request. It takes no other request until the slave has seen the synchronized acknowledge and dropped its request, so the response is steady whenever the slave's synchronized acknowledge is high. A core reset clears the core's own acknowledge at once, but the synchronized copy can still be high when the slave samples it at edge 1 or 2. The response stays during that time only because its registers have no reset and their clock gate is closed, since the reset sets the previous sample of the request and no request can then be taken. Zero-delay simulation cannot show a flip-flop sampling an asynchronous edge differently from its neighbour, so the synchronizers of the slave and the held response, and not a test, rule out the split sample.

A fabric reset alone returns the AHB-Lite slave to idle with ``ahb_hreadyout`` high. A memory test run in progress goes on. An access that the core had already started is finished by the core, so a write is either done whole or not at all. The registers that hold a crossing access's register index, direction and write data have no reset. They are loaded only in the first data-phase cycle of an access, which is at least two ``hclk`` cycles (32 ns) after a fabric reset ends, and the core samples an old request no later than 29.15 ns after the request line falls (the 8.51 ns crossing bound and two core periods at 96.9 MHz). The held values therefore never change while the core samples them. The first transfer after the reset is accepted in the first cycle, and a core register access then takes extra wait states until the request line has been low for six ``hclk`` cycles, so that the core has seen the end of any old request.

No port accepts a transfer while the logic behind it is in reset. ``pix_ready`` stays low during a core reset and afterwards until CTRL.enable is set. AHB-Lite accesses during a fabric reset are not possible, and those to core registers during a core reset get ERROR as above.

Pixel input
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``pix_valid``
     - in
     - a word is offered
   * - ``pix_ready``
     - out
     - the block takes the word offered in this cycle; registered
   * - ``pix_data[63:0]``
     - in
     - eight 8-bit unsigned pixels, pixel 0 in bits 7 to 0
   * - ``pix_sof``
     - in
     - first word of a swath
   * - ``pix_eol``
     - in
     - last word of a row

A word is transferred in each ``clk`` cycle in which ``pix_valid`` and ``pix_ready`` are both high. A row is 32 words (256 pixels), and word k of a row carries pixels 8k to 8k+7. The receiver sends at most one word every two cycles. At that rate, with its twelve-cycle gap after each row, a row arrives every 76 cycles. ``pix_ready`` is then high in every cycle in which the next word can be sent, and can be low in the cycle right after a transfer.

Rows are counted by the block itself. While CTRL.enable is 0, ``pix_ready`` is low, and a word offered then sets STATUS.overrun like any word offered while ``pix_ready`` is low. When CTRL.enable is set, ``pix_ready`` rises and the block waits for a swath. A word transferred without ``pix_sof`` in that state is dropped and sets STATUS.framing. A receiver that still offers the words of an interrupted swath therefore stalls only while the block is disabled, and its words are then taken and dropped until the next word with ``pix_sof``. A word with ``pix_sof`` starts a swath and is word 0 of its row 0. Within a swath the block counts 32 words a row. ``pix_eol`` is expected exactly on word 31, and a mismatch sets STATUS.framing without changing the count. A word with ``pix_sof`` at word 0 of a row ends the old swath and starts a new one, whose row 0 is that row. ``pix_sof`` on any other word sets STATUS.framing and is otherwise ignored.

``pix_ready`` falls when the write buffer is full or when the next row to be written would overwrite a row that the current center row still reads (see the design plan, section Line buffer). A word offered while ``pix_ready`` is low is not taken and sets STATUS.overrun.

Differences
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``diff_valid``
     - out
     - a beat of four differences
   * - ``diff_data[35:0]``
     - out
     - lane l in bits 9l+8 to 9l, two's complement, -255 to 255
   * - ``diff_sof``
     - out
     - first beat of the first output row of a swath
   * - ``diff_eol``
     - out
     - last beat of each output row

There is no ready. An output row is 64 beats on 64 consecutive cycles, and beat k carries columns 4k to 4k+3 in lanes 0 to 3. Output rows are at least 12 idle cycles apart. The output row for center row c starts no later than 40 cycles after the last word of row c+63 is transferred or 13 cycles after the previous output row's last beat, whichever is later. The first center row of a swath is its row 64, and center row c exists only when rows c-64 to c+63 belong to its swath, so a swath of N rows gives N-127 output rows. ``diff_sof`` and ``diff_eol`` are high only with ``diff_valid``. Between beats ``diff_data`` holds the last beat's value, and it is zero after a core reset. Every difference output comes straight from a flip-flop.

Cascade
-------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``west_row_sync[3:0]``
     - in
     - row-sync bundle from the west neighbour
   * - ``west_count_valid``
     - in
     - a count from the west neighbour
   * - ``west_count_tag[1:0]``
     - in
     - row tag of that count
   * - ``west_count[11:0]``
     - in
     - nonzero outputs west of this stripe in that row
   * - ``east_row_sync[3:0]``
     - out
     - row-sync bundle to the east neighbour
   * - ``east_count_valid``
     - out
     - a count to the east neighbour
   * - ``east_count_tag[1:0]``
     - out
     - row tag of that count
   * - ``east_count[11:0]``
     - out
     - nonzero outputs up to and including this stripe in that row

The row-sync bundle is bit 0 row start, bit 1 swath start and bits 3 to 2 the row tag. Between pulses of ``east_count_valid``, ``east_count`` and ``east_count_tag`` hold the last values sent, and they are zero after a core reset. Every west input goes straight into a flip-flop and every east output comes straight from one, and each west pin has its east partner at the same offset and layer.

The row tag of an output row is its index within the swath modulo 4, so the first output row of a swath has tag 0. The local count of an output row is the number of its 256 differences that are nonzero (0 to 256). It is final one cycle after the row's last beat.

The instance with CTRL.chain_head set ignores its west inputs. On the first beat of each output row it drives ``east_row_sync`` for one cycle with row start 1, swath start 1 on the first row of a swath, and the row's tag, and it is 0 otherwise. Once a row's local count is final it sends that count, zero-extended, with the row's tag as a one-cycle pulse of ``east_count_valid``.

The head's ``east_row_sync`` pulse is in the same cycle as the row's first beat at the difference ports, and its ``east_count_valid`` pulse comes two cycles after the row's last beat.

An instance is armed from the cycle after the first cycle in which CTRL.enable is 1 after a core reset until its next core reset. Clearing CTRL.enable does not disarm it. An instance with CTRL.chain_head clear passes the row-sync bundle from its west port register to its east port register, two cycles later, and takes west counts, only while it is armed. A west count that reaches its west port register before then is ignored. It keeps the final local counts of its last two output rows with their tags, and it can hold one west count that arrived while no local count was kept. A local count is kept from the cycle after it becomes final.

A west count is judged in the cycle it reaches the west port register if a local count is kept then and no count is held, and otherwise it is held. A held count is judged in the first later cycle in which a local count is kept, when it has been held for 16 cycles, or when the next west count arrives, which is then held in its place even if a local count is kept in that cycle. When a west count is judged and the oldest kept count has the same tag, the instance sends the sum of the west count and that local count, modulo 4096, with that tag, and drops the kept count. When it is judged with no kept count, or with a different tag, the instance sets STATUS.chain and sends the west count and tag unchanged. When a third local count becomes final while two are kept, the oldest is dropped and STATUS.chain is set. A west count judged in that cycle is judged first, so this happens only if two counts are still kept after the judgement. The answer leaves the east port one cycle after the judgement, so two cycles after the count is at the west port when it is judged at once, and at most 18 cycles after when it is held.

Copies whose core resets are released in different cycles run their four-cycle bank frames out of step, so with the same input a neighbour's rows can end up to three cycles later than the head's. The head's count reaches the west port register of its neighbour two cycles after the head's own count became final. It is held there for up to two cycles until the neighbour's count of the same row is final, so in lockstep, whatever the frame phases, no instance sets STATUS.chain.

A core reset of one copy alone takes that copy out of the chain. Its east outputs are low until it is enabled again, and once enabled it takes no pixel until the next swath starts, so it holds each west count for 16 cycles with no local count kept, passes it on unchanged and sets STATUS.chain. Copies west of it are not affected. For the rest of that swath each copy east of it gets west counts that no longer belong to its own rows. It keeps local counts that nothing matches, drops the oldest when a third becomes final, judges later west counts against kept counts of other rows and sets STATUS.chain. At the next swath's start every copy east of it drops what it kept or held, as given below, so the east end's counts are right again from that swath's first output row with no action by software.

Software may still re-arm the chain between two swaths, which release 5.2 requires after a core reset of one copy. It programs and enables the reset copy as after any core reset, sets and clears CTRL.chain_head in every copy east of it, which drops their kept counts and any held west count, and clears STATUS. The next swath's first output row starts only after its row 127 has been received, so software has about 128 row times after the last output row of the old swath. A chip that resets the cores of all eight copies together needs neither.

Releases 5.3 to 6.1 drop stale counts at a swath's start, so the chain comes back into step by itself. An instance with CTRL.chain_head clear drops every kept local count and any held west count on its own first beat of a swath's first output row, and, while it is armed, in the cycle in which its west port register holds a row-sync with row start and swath start. The second case covers an instance that was enabled after a swath's input began and idles through that swath. A drop sets no flag. It applies to the counts kept or held before its cycle, and a west count that reaches the west port register in that cycle, or a local count that becomes final in it, is handled after the drop as in any other cycle. Judging within a swath is as in release 5.2. Release 5.3 takes the drop at its own first beat one cycle early, in the cycle before the beat is at the difference ports, so a west count held or judged in that cycle is sent unchanged 16 cycles later with STATUS.chain set, or lost.

.. list-table::
   :header-rows: 1

   * - case
     - release 5.2
     - release 5.3
     - releases 6.0 and 6.1
   * - counts kept or held at a swath's start
     - kept, and judged against the new swath's west counts by their two-bit tags
     - dropped, with no flag, one cycle before the copy's own first beat
     - dropped, with no flag, on the copy's own first beat
   * - after a core reset of one copy, within the swath
     - STATUS.chain on each count that the reset copy passes and on each mismatch east of it
     - the same
     - the same
   * - after a core reset of one copy, later swaths
     - out of step until software re-arms the copies east of it; a stale kept count can match a later row's tag with STATUS.chain clear
     - the east end's counts are right from the first output row of the first swath that the reset copy runs again, with no re-arm
     - the same as release 5.3
   * - re-arm between swaths
     - needed after a core reset of one copy
     - allowed, no longer needed
     - allowed, no longer needed
   * - a count lost to a reset or to a stop of the copies one at a time
     - can leave the chain out of step
     - missing at the east end, never wrong
     - missing at the east end, never wrong
   * - ID
     - 0xC2C00404
     - 0xC2C00504
     - 0xC2C00604 in release 6.0, 0xC2C00704 in release 6.1

The drop rests on one limit, which the chip must meet: a swath's last west count reaches the west port register before the next swath's first output row starts. A neighbour's count comes at most a few cycles after the local count of its row, and the next swath's first output row starts about 128 row times after the last output row of the old swath, so the limit holds with a wide margin in any row whose copies run their swaths together. A west count that arrives later belongs to the old swath but finds the new swath's kept counts, and that case is outside the chain's rules.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - AHB-Lite slave outputs

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so bursts are taken as single words.

Only 32-bit accesses (``ahb_hsize`` = 2) to a mapped word address are legal. Any other size, an address that is not a multiple of four, or an unmapped address gets an ERROR response with no wait state before it, without touching any register. An ERROR response is the usual two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. A read that ends in ERROR returns zero data.

ID is answered in the fabric domain with no wait state. Every other register lies in the ``clk`` domain. Such an access crosses as a four-phase request and acknowledge, with the address, the write data and the read data held in registers while the other side samples them, and ``ahb_hreadyout`` is low until the acknowledge returns. With every crossing path within 8.51 ns, such an access takes the wait states below, whichever way the synchronizers resolve.

.. list-table::
   :header-rows: 1

   * - access to a core register
     - wait states, ``clk`` from 96.9 to 125 MHz
     - wait states, ``clk`` above 125 MHz, up to 133.3 MHz
   * - first access after a fabric reset or a core reset
     - 10 at most
     - 10 at most
   * - any other, address phase sampled within two edges after the previous such access completed
     - 9 at most
     - 9 at most
   * - any other, address phase sampled later
     - 5 or 6
     - 4 to 6

Above 125 MHz two core periods and both crossing paths can fit in one ``hclk`` period, so an access of the last row can end after four wait states. It does so when the ``clk`` edge that takes the request, the two core periods after that edge and the acknowledge's crossing all fit in the ``hclk`` period that starts at the first data-phase edge, which raises the request. At 133.3 MHz with short crossing paths, this is a ``clk`` edge less than 1.0 ns after that ``hclk`` edge. This is the one behaviour at the ports that release 3.0's grade changes. The wait-state simulation (``make wait-states``) requires four wait states in every such access that has this timing and five or six in every other, so at 117.5 MHz it requires that four never occur. At 7.50 ns it measured 4 to 6 wait states on 4,160 such accesses at 160 phases of the two clocks and four drifts of ``clk``, four in all 287 accesses that had the timing (run record "Four wait states of the 133 MHz grade"). At 10.32 ns, with crossing delays up to 8.51 ns, it measured 5 or 6 wait states on 4,160 such accesses (run record "Wait states at the lowest core clock"). The first access after a reset waits until the request line has been low for six cycles. An access in the windows of a core reset completes as given under Clocks and resets.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - read
     - 0xC2C00104 in release 1.0, 0xC2C00204 in release 1.1, 0xC2C00304 in release 2.0, 0xC2C00404 in releases 2.1 to 5.2, 0xC2C00504 in release 5.3, 0xC2C00604 in release 6.0, 0xC2C00704 in release 6.1
     - bits 31 to 16 block code 0xC2C0, bits 15 to 8 the revision (1 in release 1.0, 2 in release 1.1, 3 in release 2.0, 4 in releases 2.1 to 5.2, 5 in release 5.3, 6 in release 6.0, 7 in release 6.1), bits 7 to 0 the lane count
   * - 0x004
     - CTRL
     - read, write
     - 0
     - bit 0 enable, bit 1 tracking enable, bit 2 chain head
   * - 0x008
     - PITCH
     - read, write
     - 640
     - bits 10 to 0, cell pitch in 1/32 row, 128 to 1920 (4.0 to 60.0 rows)
   * - 0x00C
     - GAIN
     - read, write
     - 4 in release 1.0, 7 from release 1.1 on
     - bits 3 to 0, correlator shift, 0 to 15
   * - 0x010
     - STATUS
     - read, write 1 to clear
     - 0
     - bit 0 framing, bit 1 chain, bit 2 overrun, bit 3 clamped (from release 2.1), all sticky
   * - 0x014
     - CORRECTION
     - read
     - 0
     - current correction C in 1/32 row, -32 to 32, sign-extended
   * - 0x018
     - ROWSUM
     - read
     - 0
     - row sum S of the last row that the correlator finished, 18 bits sign-extended
   * - 0x01C
     - ROWCOUNT
     - read
     - 0
     - bits 15 to 0, output rows finished in the current swath, saturating. It is cleared on the first beat of the swath's first output row.
   * - 0x020
     - NONZERO
     - read
     - 0
     - bits 8 to 0, local count of the last finished output row
   * - 0x024
     - MBIST
     - read, write
     - 0x00000008 (ready)
     - memory test start and status (section Memory test), from release 2.0
   * - 0x028
     - MBIST_FAIL
     - read
     - 0
     - first failure of the memory test (section Memory test), from release 2.0
   * - 0x100 + 4k
     - COEF[k], k = 0 to 31
     - read, write
     - cubic kernel, below
     - phase k, tap t in bits 8t+7 to 8t, signed, six fraction bits

STATUS.clamped, bit 3, is new in release 2.1, and earlier releases read it as zero. It is set in the core cycle in which the correction register takes a step that the one-row limit cuts, that is a finished center row's step with CTRL.tracking at 1 whose value C - q lies outside -32 to +32 (design plan, section Correction). CORRECTION shows the step from the same cycle. A step that lands on exactly -32 or +32 is not cut and leaves the flag alone, and while CTRL.tracking is 0 no step is taken and nothing sets it. The set-up of a swath's first center row clears C and applies no step, so it sets nothing. Like bits 0 to 2 the flag is sticky and cleared by writing 1 to it, a write of 1 to bits 0 to 2 leaves it, a core reset clears it and a fabric reset alone does not. Bits 31 to 4 of STATUS read as zero.

Unused bits read as zero and ignore writes. Writes to ID, CORRECTION, ROWSUM, ROWCOUNT, NONZERO and MBIST_FAIL are ignored with an OKAY response. In releases 1.0 and 1.1 the offsets 0x024 and 0x028 are unmapped.

These writes get ERROR and leave the register unchanged:

* PITCH with bits 10 to 0 outside 128 to 1920, or any of bits 31 to 11 set;
* GAIN with a value over 15;
* any COEF word while CTRL.enable is 1;
* CTRL with bit 0 set while a memory test run is in progress;
* MBIST with bit 0 set while MBIST.ready is 0.

The coefficient table resets to the cubic convolution kernel with a = -0.5. For phase k and s = k/32, the taps before quantization are (-s³+2s²-s)/2, (3s³-5s²+2)/2, (-3s³+4s²+s)/2 and (s³-s²)/2. Each is multiplied by 64 and rounded to the nearest integer, halves away from zero, and then tap 1 (for k below 16) or tap 2 (for k of 16 and more) is corrected so that the four taps add up to 64.

=====  =====  =====  =====  =====  ==========
phase  tap 0  tap 1  tap 2  tap 3  COEF word
=====  =====  =====  =====  =====  ==========
    0      0     64      0      0  0x00004000
    1     -1     64      1      0  0x000140FF
    2     -2     64      2      0  0x000240FE
    3     -2     62      4      0  0x00043EFE
    4     -3     61      6      0  0x00063DFD
    5     -4     61      8     -1  0xFF083DFC
    6     -4     59     10     -1  0xFF0A3BFC
    7     -4     57     12     -1  0xFF0C39FC
    8     -5     56     15     -2  0xFE0F38FB
    9     -5     54     17     -2  0xFE1136FB
   10     -5     51     20     -2  0xFE1433FB
   11     -5     49     22     -2  0xFE1631FB
   12     -5     47     25     -3  0xFD192FFB
   13     -5     44     28     -3  0xFD1C2CFB
   14     -4     41     30     -3  0xFD1E29FC
   15     -4     39     33     -4  0xFC2127FC
   16     -4     36     36     -4  0xFC2424FC
   17     -4     33     39     -4  0xFC2721FC
   18     -3     30     41     -4  0xFC291EFD
   19     -3     28     44     -5  0xFB2C1CFD
   20     -3     25     47     -5  0xFB2F19FD
   21     -2     22     49     -5  0xFB3116FE
   22     -2     20     51     -5  0xFB3314FE
   23     -2     17     54     -5  0xFB3611FE
   24     -2     15     56     -5  0xFB380FFE
   25     -1     12     57     -4  0xFC390CFF
   26     -1     10     59     -4  0xFC3B0AFF
   27     -1      8     61     -4  0xFC3D08FF
   28      0      6     61     -3  0xFD3D0600
   29      0      4     62     -2  0xFE3E0400
   30      0      2     64     -2  0xFE400200
   31      0      1     64     -1  0xFF400100
=====  =====  =====  =====  =====  ==========

Memory test
-----------

The block can test its eight SRAMs at speed through their BIST ports. Software starts a run with a write to MBIST, polls MBIST until done is set, and then reads the outcome from MBIST and MBIST_FAIL. A run takes 12,298 ``clk`` cycles (104.7 µs at 117.5 MHz, 92.2 µs at 133.3 MHz) from the core cycle that takes the start to the cycle in which done is set. The sequence, its timing and the fault classes it is checked against are given in the Colusa-C2C design plan, section Memory test. Macro 2b is the north macro of bank b and macro 2b+1 its south macro.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - contents
   * - MBIST (0x024)
     - 0
     - write 1: start a run. Read: busy, high from the accepted start until the run and its guard cycles have ended
   * -
     - 1
     - done, set when a run ends and cleared by the next accepted start
   * -
     - 2
     - fail, set when a run finds a failure, three cycles after the macros sample the failing read
   * -
     - 3
     - ready, read only: 1 exactly when a start written now would be taken
   * -
     - 15 to 8
     - failing macros, bit 8+m set when macro m has failed a read of the run
   * - MBIST_FAIL (0x028)
     - 2 to 0
     - macro of the first failure
   * -
     - 7 to 4
     - March element of the first failure, 1 to 12
   * -
     - 16 to 8
     - address of the first failure
   * -
     - 29 to 24
     - lowest failing bit of the first failure

The first failure is the failing read that comes first in the run. When several macros fail that read, MBIST_FAIL gives the lowest macro number. MBIST_FAIL is zero while MBIST.fail is 0. Every other bit of both registers reads as zero, and writes to MBIST bits other than bit 0 are ignored.

A start, a write to MBIST with bit 0 set, is taken only while the datapath is idle: no run is in progress, CTRL.enable is 0, the last output row has finished, the write buffer is empty and no line buffer write is pending. MBIST.ready is 1 exactly then. A start at any other time, a run in progress included, gets ERROR and changes nothing. A start that is taken clears done, fail, the failing macros and MBIST_FAIL. A write to MBIST with bit 0 clear gets OKAY and does nothing.

During a run the block's datapath is idle. A CTRL write that sets enable gets ERROR and leaves CTRL unchanged, so ``pix_ready`` stays low from the accepted start until busy falls. A CTRL write with enable clear is done as usual. Every register can be read during a run with the usual wait states. MBIST then shows busy, and fail and the failing macros as far as the run has gone, and MBIST_FAIL shows the first failure once it has been found. PITCH, GAIN and COEF can be written during a run, and take effect as they do while CTRL.enable is 0.

A run leaves the line buffer contents undefined, as a core reset does. The next swath starts with ``pix_sof`` after CTRL.enable is set, and gives the same outputs as the same swath after a core reset.

A core reset stops a run at once. Busy, done, fail, the failing macros and MBIST_FAIL are cleared, so the results read as not run and MBIST reads 0x00000008 (ready alone), and the word being accessed may be corrupted, which is allowed because the contents are undefined after a core reset. A fabric reset alone does not stop a run. Its accesses resume after the reset as given under Clocks and resets, and the result of the run can be read afterwards.

In scan test ``test_mode`` holds the macros' A_BIST_EN low and ``scan_en`` holds A_BIST_MEN low, so scan never runs a macro from its BIST port or writes it while shifting.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - PITCH or GAIN written during a swath
     - The value takes effect at the next swath. PITCH and GAIN are captured in the core cycle after the swath's first word (with ``pix_sof``) is transferred. A write that completes on the bus before that transfer is used for the swath, and a write whose address phase starts after it is used from the next swath. For a write in between, either can occur.
   * - COEF written while a row starts
     - Not possible: COEF writes get ERROR while CTRL.enable is 1. After CTRL.enable is cleared, the output row in progress keeps the coefficients that it looked up at its start, so a COEF write changes only later swaths.
   * - CTRL.tracking written while a row is processed
     - The row's correction step uses CTRL.tracking as it is in the core cycle of the step, the cycle after the row's last beat at the difference ports.
   * - CTRL.enable cleared during a row
     - The output row whose reads began no later than the first core cycle in which CTRL.enable is 0 finishes, and no later row starts. A row's reads begin nine cycles before its first beat at the difference ports. ``pix_ready`` is low from the cycle after that first cycle, the partly received row is dropped, and the block idles until a word with ``pix_sof`` arrives after CTRL.enable is set again.
   * - STATUS read while a flag is set
     - The read returns the flags as they were in the core cycle that sampled the read. A flag that is set in the same cycle as a write that clears it stays set.
   * - correction step cut by the limit and a write that clears STATUS.clamped, in one core cycle (from release 2.1)
     - The flag stays set, as for the other flags. A clearing write taken in any later cycle clears it.
   * - correction step cut by the limit and a core reset (from release 2.1)
     - The reset clears C and STATUS.clamped at once. A step that the reset cuts off is never taken, and after the reset the flag reads 0 until a later swath's step sets it.
   * - correction step and the set-up of a swath's first center row (from release 2.1)
     - Not possible. A center row's step is taken within twelve cycles of the row's last read (design plan, section Correction timing), before the row sequencer is idle again, and the first center row of the next swath is set up only once the sequencer is idle and that swath's row 127 is stored. The set-up clears C, applies no step and leaves STATUS.clamped as it is.
   * - pixel word in the cycle a core reset ends
     - Not taken, because ``pix_ready`` is low until CTRL.enable is set.
   * - write buffer full at a write slot
     - Not possible. ``pix_ready`` is low while the buffer has no room, and every four cycles a write slot empties one entry.
   * - west count against a late local count
     - The west count is held until the local count is kept, for at most 16 cycles, and then judged (section Cascade).
   * - west count and local count final in the same cycle
     - The west count is held and judged in the next cycle, against the local count that is then kept.
   * - AHB access in the first cycle after a fabric reset
     - Accepted, and completed after the request line has been low for six ``hclk`` cycles.
   * - AHB access in the first cycle after a core reset
     - ERROR, as given under Clocks and resets.
   * - memory test start and a CTRL write
     - The slave passes one access at a time, so they cannot meet. A start is judged against CTRL as the writes that completed before it left it.
   * - CTRL.enable cleared during a swath, then a start
     - The start gets ERROR until the output row in progress has finished, the write buffer has emptied and the pending line buffer writes are done, and it is taken from the first core cycle in which MBIST.ready is 1.
   * - start during a run
     - ERROR. The run, its results and MBIST_FAIL are unchanged.
   * - CTRL write that sets enable during a run
     - ERROR, and CTRL is unchanged.
   * - register read during a run
     - Done with the usual wait states. MBIST shows the run's state in the core cycle that samples the read.
   * - core reset in the first cycle of a run, or later in it
     - The run stops. MBIST reads 0x00000008, with only ready set, and MBIST_FAIL reads zero.
   * - fabric reset in the first cycle of a run, or later in it
     - The run goes on to its end, and its result can be read after the reset.
   * - pixel word offered during a run
     - Not taken, because ``pix_ready`` is low, and STATUS.overrun is set as for any word offered while ``pix_ready`` is low.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``test_mode``
     - in
     - 1 in scan test: bypasses the ``rst_n`` synchronizer and holds the SRAMs' A_BIST_EN low
   * - ``scan_en``
     - in
     - 1 while shifting: opens every clock gate and holds the SRAMs disabled on both their ports
   * - ``scan_in[8:0]``
     - in
     - chain inputs, eight chains on ``clk`` (0 to 7) and one on ``hclk`` (8)
   * - ``scan_out[8:0]``
     - out
     - chain outputs, tied low in the RTL and driven once the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are 0. In scan shift both are 1 and both clocks run at 25 MHz.
