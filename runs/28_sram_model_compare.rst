SRAM model against the kit's model
==================================

The bench's model of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``tb/sram_model.sv``) stands in for
the kit's model in every function check: the RTL and gate-level runs of sign-off, coverage,
mutants and the activity for power. Two checks now compare the two models. The first drives
both with the same random traffic and compares A_DOUT in every cycle. The second runs the
testbench with the kit's model in place of the bench's and compares its outputs and throughput
with a run on the bench's model. They ran on main's f2e8fec with commits 91cfc01 to fcb36f0,
RTL 7f86682 unchanged, in the simulator with 4 threads.

Random comparison
-----------------

``tb/sram_compare_tb.sv`` places both models on the same pins, with A_BIST_CLK on the net of
A_CLK as the SRAM wrapper drives it. Both models declare the macro's module, so the make rule
compiles run-time copies of the kit's file and of the bench's model with their modules renamed
(``scripts/sram_model_copy.py``, into ``build/colusa_c2c/sram_compare/models``). The pins
change at each falling edge, after A_DOUT of the rising edge before it has been compared in
four states. The traffic comes from the bench's own generator (xorshift64*, ``+seed``) in
three phases:

.. list-table::
   :header-rows: 1

   * - phase
     - share of the cycles
     - rules
   * - the design's use
     - 80%
     - A_BIST_EN changes only with both enables low for two to four edges before the change and two to four from it; A_MEN low while A_BIST_EN is high; the bench's model's guard assertion armed
   * - the datasheet's limits
     - 10%
     - one or two quiet edges on each side of a change, as the datasheet's note on A_BIST_EN asks; A_MEN random while A_BIST_EN is high; the guard disarmed
   * - unknown inputs
     - 10%
     - as the datasheet phase, with unknown bits on one input of the selected port or on A_DLY in a third of the cycles

In every phase the selected port reads, writes, writes with read (write-through), holds both
enables high with no read or write, or idles, and the other port's pins are random. Addresses
come from the last four written words, their neighbours one bit away or the whole range, and a
read of the word written in the cycle before follows two writes in three. Masks are all ones
(the functional port's tie), all zeros, random, whole bytes, one bit set or cleared, or the
memory test's alternate bits. A_DLY toggles at random, 1 in 50 cycles. The run fails on any
difference, on a guard error of the bench's model, on an exit with an error and on any kind of
traffic that never ran.

``make sram-model-compare`` (seed 1, 200,000 cycles) took 1.9 s, compilation included. Its
traffic under the design's use:

.. list-table::
   :header-rows: 1

   * - traffic, seed 1
     - functional port
     - BIST port
   * - reads
     - 47,977
     - 23,903
   * - writes
     - 28,083
     - 14,040
   * - writes with read
     - 7,910
     - 3,946
   * - writes with a partial mask
     - 21,709
     - 10,889
   * - both enables high, no read or write
     - 4,051
     - 1,968
   * - reads of the word written in the cycle before
     - 24,688
     - 12,247
   * - reads of a word whose last write was masked
     - 33,609
     - 16,772
   * - reads of a word written by the other port
     - 6,799
     - 6,644
   * - accesses with A_DLY low, high
     - 43,196, 44,825
     - 21,087, 22,770
   * - changes of A_BIST_EN to the port
     - 337
     - 337

The datasheet phase held A_MEN high under A_BIST_EN in 6,116 cycles and changed A_BIST_EN
127 times with a one-cycle guard on one side. The unknown phase put unknown bits on 774
single address bits, 788 whole addresses, 851 data words, 791 masks, 804 write enables, 763
read enables, 902 memory enables and 824 A_DLY values. Of 104,100 reads, 100,848 gave a known
word from the kit's model and 3,252 a word with unknown bits.

Unknown values
--------------

A_DOUT is compared in four states, so an unknown bit in one model against a known bit in the
other is a difference, and an unknown bit in both is not. The kit's model gives unknown bits
in two cases. A word that was never written reads unknown in both models, and the datasheet's
timing diagram shows the array and A_DOUT undefined until written and read, so the design must
not use such a read. The kit's model also gives unknown bits for unknown inputs, which the
datasheet does not treat. There the bench's model is held to the kit's.

Difference found
----------------

On the bench's model as on main, seed 1 gave::

   sram_compare: differences 2479 (0 under the design's guard, 0 at the datasheet's limits, 2479 with unknown inputs)
   FAIL sram_model_compare 2479 cycles in 200005 with A_DOUT of the bench's model unlike the kit's, seed 1, see build/colusa_c2c/sram_compare/random/simulation.log

Every difference came from an access with unknown address bits. The bench's model converted
the address to an integer, which takes unknown bits as 0, and so read or wrote a real word.
The kit's model, indexing its array with an unknown address, writes nothing and reads a word
of unknown bits, and a write with read returns the new bits where the mask is set and unknown
bits elsewhere::

   sram_compare: difference at cycle 180009 after functional men 1 wen 0 ren 1 addr xxx din 09f923343dcee81f bm 000000ffffffff00, A_BIST_EN 0 A_DLY 0: bench's model 0030f600ff02abff, kit's model xxxxxxxxxxxxxxxx
   sram_compare: difference at cycle 180064 after functional men 1 wen 0 ren 1 addr 158 din 8cefa1be9207003b bm 27743a15995b2ff0, A_BIST_EN 0 A_DLY 1: bench's model beb43033f2ac7518, kit's model 349f942af23c361c

The second line is a read of a known address whose word the bench's model had overwritten
through an earlier write with unknown address bits. Commit a8dda15 makes the bench's model do
what the kit's does: an access whose address has unknown bits writes nothing, and its read
returns a word of unknown bits, or the masked new bits for a write with read. The design does
not rely on the difference: no run of the testbench with the kit's model below met an edge
with an unknown enable, A_BIST_EN or address while a model could act, and two-state runs have
no unknown bits at all.

.. list-table::
   :header-rows: 1

   * - run
     - bench's model
     - cycles
     - reads compared
     - differences
   * - seed 1
     - main (f2e8fec)
     - 200,005
     - 104,100
     - 2,479, all with unknown inputs
   * - seed 1
     - a8dda15
     - 200,005
     - 104,100
     - 0
   * - seeds 2, 3, 4, 5
     - a8dda15
     - 200,003 to 200,004 each
     - 104,145, 104,337, 103,824, 104,421
     - 0
   * - seed 7
     - a8dda15
     - 2,000,005
     - 1,042,615
     - 0

Two runs of seed 1 at 1 and 4 threads gave the same log. Sign-off's bench check
(``signoff run signoff/colusa_c2c.toml --only design,bench -j 4``) passed 16 of 16 items with
the changed model, with ``bench_row_cycles=76`` and ``bench_mbist_cycles=12304`` as before.

Testbench with the kit's model
------------------------------

``make workload-kit-sram`` runs ``+test=workload`` twice in the simulator, in four states. The
first run has the bench's model. The second has ``tb/sram_kit_wrapper.sv`` in its place, in
which the kit's model drives A_DOUT and a copy of the bench's model runs on the same pins,
because the testbench reads the package of that model (instance count, guard, memory test run
record). The wrapper compares A_DOUT of the two at every falling edge of A_CLK and counts
reads, reads with unknown bits and edges with unknown enables or address. In both runs
``tb/workload_stream.sv``, bound into the testbench, writes every beat of the difference output
and of the east edge with its clock edge. The check passes when both runs give BENCH PASS, the
two streams and the FIGURE lines are equal and A_DOUT never differs.

.. list-table::
   :header-rows: 1

   * - figure, ``test=workload``
     - bench's model
     - kit's model
   * - verdict
     - BENCH PASS
     - BENCH PASS
   * - output rows checked
     - 49
     - 49
   * - difference beats, at the same clock edges
     - 3,136
     - 3,136, equal
   * - stream lines (beats, row sync changes, counts)
     - 3,284
     - 3,284, equal
   * - row_cycles
     - 76
     - 76
   * - reads, with unknown bits
     -
     - 14,112, 0
   * - A_DOUT differences between the models
     -
     - 0

The check took 7.3 s. The other runs of the testbench were repeated the same way with ``KIT_SRAM_RUN``:

.. list-table::
   :header-rows: 1

   * - run
     - difference beats, equal
     - reads of the kit's model
     - result
   * - ``test=resets,reset_sweep``
     - 1,688
     - 7,632
     - PASS
   * - ``test=pitch_limits,ahb``
     - 5,248
     - 23,616
     - PASS
   * - ``test=swath_switch``
     - 5,376
     - 24,192
     - PASS
   * - ``test=convergence,cases``
     - 32,000
     - 144,000
     - PASS
   * - ``test=chain``
     - 4,224
     - 19,008
     - PASS
   * - ``test=framing``
     - 12,289
     - 55,340
     - PASS
   * - ``test=random seed=1``, ``2``, ``3``
     - 1,344, 1,536, 1,408
     - 6,048, 6,912, 6,336
     - PASS
   * - ``test=mbist``
     - 0
     - 49,152
     - PASS
   * - ``test=mbist_faults,mbist_rules``
     -
     -
     - FAIL, as it must: the faults live only in the bench's model

No read of the kit's model in these eleven runs returned unknown bits, and none met an unknown
enable or address. ``mbist_faults,mbist_rules`` ended with BENCH FAIL, 144 errors. The 40 that
it printed are all fault cases that the memory test no longer finds, for example::

   ERROR at 105525.318 ns, cycle 12401: fault case 0 (class 0, macro 0, address 1f3, bit 45): MBIST 0000000a and MBIST_FAIL 00000000, the case file gives 0000010e and 2d01f320

Seen to fail
------------

``SRAM_COMPARE_BREAK`` puts one fault into the run-time copy of the bench's model: ``mask``
writes every bit whatever the mask, ``read`` inverts bit 0 of every word read, and ``through``
leaves A_DOUT alone on a functional write with read. Each named line must appear once in the
model, or the copy is refused.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make sram-model-compare SRAM_COMPARE_BREAK=mask``
     - FAIL, 106,833 cycles of 200,005 differ (85,872 under the design's use)
   * - ``make sram-model-compare SRAM_COMPARE_BREAK=read``
     - FAIL, 196,328 cycles differ
   * - ``make sram-model-compare SRAM_COMPARE_BREAK=through``
     - FAIL, 13,008 cycles differ
   * - ``make workload-kit-sram SRAM_COMPARE_BREAK=read``
     - FAIL, 187,456 macro cycles of A_DOUT differ
   * - ``make workload-kit-sram SRAM_COMPARE_BREAK=mask``, ``through``
     - PASS: the workload writes only through the functional port, whose mask is tied high, and never reads while it writes, so it cannot see either fault
   * - ``make workload-kit-sram SRAM_COMPARE_BREAK=mask KIT_SRAM_RUN=test=mbist``
     - FAIL, 16,640 macro cycles of A_DOUT differ, from the memory test's mask element on

For example::

   sram_compare: difference at cycle 76 after functional men 1 wen 1 ren 1 addr 044 din b6104d2827713ad5 bm ffffffffffffffff, A_BIST_EN 0 A_DLY 0: bench's model xxxxxxxxxxxxxxxx, kit's model b6104d2827713ad5
   FAIL sram_model_compare 13008 cycles in 200005 with A_DOUT of the bench's model unlike the kit's, seed 1, see build/colusa_c2c/sram_compare/random_through/simulation.log

The other branches of both checks were seen to fail once on scratch copies, not committed: a
one-cycle guard in the design's phase (188 guard errors of the bench's model, FAIL), no writes
with read (two kinds of traffic never ran, FAIL), a missing count line (FAIL, no line), the
wrapper's count line reworded (0 macros of 8 gave their counts, FAIL) and a stream that names
its own file (the output streams differ, FAIL).

Open
----

* Both checks compare zero-delay behavioural models. The kit's timing (its specify block,
  clock to output, setup and hold) is not compared, and neither model gives A_DLY a function.
* A_BIST_EN with unknown bits, a change of A_BIST_EN with no quiet edge and A_BIST_CLK on a
  net of its own were not driven: the datasheet forbids the first two, the bench's model
  reports them as guard errors, and the design ties A_BIST_CLK to A_CLK.
* The kit's model writes nothing on an unknown address, which is optimistic, and the bench's
  model now does the same, so a four-state run would not show the corruption that such a write
  could cause. No bench run met one.
* The fault classes of the bench's model have no counterpart in the kit's model, so the
  memory test's fault cases cannot run on it.
* After the model change only sign-off's design and bench checks ran. Coverage, mutants, the
  gate-level runs and the power cases were not repeated. Sign-off's runs are two-state, so they
  cannot reach the changed branch. The power cases run the netlist in four states from X, and
  whether they meet an unknown address was not checked: the RTL runs above met none.
* The random comparison runs in the simulator only, not in the two-state simulator of
  sign-off's bench check.
