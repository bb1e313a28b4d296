Tejat-QM testbench coverage
===========================

The top-level testbench is the only bench of both levels. Sign-off runs its four runs on the RTL and counts the
lines and the branches that they reach (both arms of each ``if`` and ``?:``, and each case item). All instances of a
module count as one, so the slice's figures cover its six copies together. The limit is 90% of lines and 90% of
branches at each level. The same runs also judge the mutants drawn from the RTL.

Figures
-------

The figures below come from runs on 21 December 2026, on the frozen RTL (commit c251758) and the testbench with
the cases described under `Answers`_. You can repeat each with the command in its row, from the project's root.

========= ===================== ===================== ==========================================================
Level     Lines                 Branches              Run
========= ===================== ===================== ==========================================================
Top       1,269 of 1,273        553 of 556            ``signoff run signoff/tejat_qm.toml --only
          (99.7%)               (99.5%)               lock,design,bench,coverage,mutants``
Slice     928 of 932 (99.6%)    433 of 436 (99.3%)    ``signoff run signoff/qm_slice.toml --only coverage``
========= ===================== ===================== ==========================================================

With the exclusions given under `Exclusions`_, the same runs reach 1,268 of 1,268 lines and 550 of 550 branches at
the top, and 927 of 927 lines and 430 of 430 branches in the slice.

From commit ea9a1de the test bypass of ``reset_sync`` is a ``reset_bypass`` instance of two kit cells, which has no
lines or branches of its own, so the exclusion of its ``test_mode`` arm was dropped. The runs of that commit, with
the two exclusions that are left, reach 1,313 of 1,313 lines and 577 of 577 branches at the top, and 957 of 957
lines and 448 of 448 branches in the slice.

The top's run of commit c7ef931 (see `Mutants`_), on the RTL with ``FREE_CELLS_MIN``, reaches 1,323 of 1,325 lines
and 585 of 586 branches with the two exclusions. What it leaves is the restart of ``FREE_CELLS_MIN`` by a write,
which no run of that commit makes. The bench of commit d484063 writes it in every run, and the whole runs of release
1.2 on that commit reach 100% of lines and branches at both levels with the two exclusions (run record Release 1.2). The whole runs of release 1.3
(commit 87989e8), on the mended reorder buffer and segmenter, also reach 100% of lines and branches at both levels
with the two exclusions (run record Release 1.3). So does the slice's whole run of release 1.4 (commit 3fccd79),
with 1,004 of 1,004 lines and 490 of 490 branches, and the top's, with 1,360 and 619 (run record Release 1.4).

The slice's whole run of release 1.5 (commit b617627) reaches 1,031 of 1,036 lines and 502 of 507 branches. What it
leaves is the second entry of the reorder buffer's release queue (``reorder_buffer.sv`` lines 433 to 443): the free
list now takes a cell in every cycle after its initialization, so the release queue's first entry always moves on
and the second is never filled. The entry stays as the specification describes it, and no run reaches it.

On the RTL before the freeze, the testbench of commit b2a8430 gave 1,231 of 1,237 lines and 534 of 538 branches at
the top, in the same check run on the same day. It never wrote ``NDR_OPCODE``. It reached the branch that sends a
cut slice access back to pending once, by chance, and the new cases moved the timing of the ``resets`` run so that
it no longer did. That reset is therefore now stepped through the access.

Answers
-------

Every point that the runs leave open is listed here with its answer. The first two are answered by cases in the
``resets`` run, the others by an exclusion.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Point
     - Kind
     - Answer
   * - ``reg_block``, the clear of ``opcode_error_count`` by a write of ``NDR_OPCODE``
     - line, branch
     - Case: after the run has counted five NDRs with another opcode, ``NDR_OPCODE`` is written and must read 0.
   * - ``reg_block``, ``if (!core_rst_n)`` in the state that waits for ``cfg_ack``
     - branch
     - Case: a core reset is stepped through a read of a slice register at 12 points 2.5 ns apart, from 2 ns after
       ``reg_req`` rises. Three of the 12 land while the access is on the ``cfg_`` bus. Each read must complete and
       return the old or the reset value.
   * - ``queue_table``, the guard ``if (rst_n && a1_need_link && a2_need_link)``
     - line, branch
     - Exclusion: `Pops in A1 and A2, or A1 and A3`_.
   * - ``queue_table``, the guard ``if (rst_n && a3_need_link && a1_valid && a1_pop)``
     - line, branch
     - Exclusion: `Pops in A1 and A2, or A1 and A3`_.

Exclusions
----------

Each exclusion is given to sign-off as a ``[[coverage.exclude]]`` entry of both configurations, with the module, the
text of the line and the reason below. An exclusion that matches nothing fails the check.

Pops in A1 and A2, or A1 and A3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The two guards only open assertions that check the head-advance pipeline when a pop stands in stage A1 while an
earlier pop that reads the link memory stands in A2 or A3. That needs two pops one or two cycles apart, and the
dequeue engine never issues them:

* A further pop of the same packet waits until ``pop_age`` reaches 3, so it comes at least four cycles after the
  pop before it.
* A pop that starts a packet needs the engine to be idle, which it becomes only after the last line of the packet
  before has been issued. That line belongs to a cell that the previous pop returned, and the table returns a pop
  two cycles after it is issued, so this pop too comes at least four cycles after the one before.

Both guards therefore stay closed in every run. The assertions remain in the RTL as a check on any later change to
the engine's pacing.

Mutants
-------

The same runs judge 30 mutants drawn over all modules (at least 26 must be caught) and 20 more in control logic (at
least 14). At the slice level, the mutants sit in ``u_slice0``, so every case that is to catch them runs on slice 0.
The figures below come from runs on 23 December 2026 on commit c7ef931, whose RTL is release 1.1's with
``FREE_CELLS_MIN`` added. The top's draw holds the same mutants as release 1.1's. In the slice's draw one mutant in
the read logic of ``FREE_CELLS_MIN``, caught by the ``resets`` run, takes the place of one of release 1.1's. You can
repeat each run with the command in its row. The whole runs of release 1.2 (commit d484063) caught the same
numbers and left the same survivors: slice 7 and 93, top 8, 15, 21 and 90.

The RTL of release 1.3 moves the slice's draw. Its whole runs (commit 87989e8) caught 28 of 30 and 18 of 20 in the
slice, with two new survivors in the changed logic, and 27 of 30 and 19 of 20 at the top, with release 1.2's
survivors. Mutant 22 writes every DRS's poison bit into the mark of one slot. The random poison case caught it from
a zero start but not from sign-off's random start, because the buffer now reads a line out almost as soon as it
arrives. Mutant 99 loses the segmenter's decision ahead while two or more beats wait in its input FIFO, which the
rate case, with one beat in the FIFO, does not reach. The last two cases below catch both: the slice's run on commit cfeb107 (the command in the
table's row, with ``coverage`` added) caught 29 of 30 and 19 of 20, with survivors 7 and 93. The slice's whole run of
release 1.4 (commit 3fccd79), with the two held line registers and the release queue, caught the same and left the
same survivors. The slice's draw on commit f296583, with one park register, left a new survivor in it (102, the term
that picks a new DRS for one bank stuck at 0), which the case of one-beat packets ahead of long ones (commit f4ec62f)
catches. The slice's whole run of release 1.5 (commit b617627) caught 29 of 30 and 19 of 20, with survivors 7 and 93.
The top's whole run of release 1.5 caught 27 of 30 and 18 of 20. Its new survivor 103 holds the term
``park_slot[1][0] == release_slot[0]`` of the reorder buffer's read wait at 0, so the read goes ahead when both
parked DRS and a new one all need its bank, and the new DRS is lost. Only three DRS waiting for one bank reach that,
and no bench case makes them, so the survivor stays open until a case does.

========= ================= ================= ===============================================================
Level     All modules       Control logic     Run
========= ================= ================= ===============================================================
Slice     29 of 30          19 of 20          ``signoff run signoff/qm_slice.toml --only
                                              lock,design,bench,mutants --out build/signoff/slice_mutants``
Top       27 of 30          19 of 20          ``signoff run signoff/tejat_qm.toml --only
                                              lock,design,bench,coverage,mutants --out build/signoff/top_mutants``
========= ================= ================= ===============================================================

Release 1.1's whole runs caught 29 and 19 in the slice and 26 and 18 at the top. Two cases added to the ``resets``
run since then catch two of the top's six survivors, and the other four are answered under `Survivors`_. The first
run of the top on the new cases (commit 0b1f939, the same command) caught 27 and 18. The new cases had moved the
timing of the ``resets`` run, so that it no longer met a control mutant in slice 4's segmenter that it had caught
by chance. The case of single-beat packets in the ``errors`` run now catches that mutant on purpose.

On the RTL before the freeze, the testbench of commit b2a8430 caught 25 of 30 in the slice's check (``signoff run
signoff/qm_slice.toml --only mutants``, the same day). The first four cases below catch four of the five that
survived then, and two of the control mutants. The next three were added after release 1.1, and the last two after
release 1.3's release run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Mutants caught
   * - Each counter of slice 0 cleared by a write (``admission``)
     - The clear of ``TX_PACKETS`` lost
   * - One packet at a time into each write-tracker entry (``resets``)
     - One tracker entry marked closed by the close of another entry
   * - 512 one-line packets poisoned at random with TX ready at random (``errors``)
     - A poison mark written into one slot by every DRS, or by every DRS but its own (control)
   * - Turns within each group as queues run empty (``admission``)
     - The fast group's wrap to its lowest queue, and a fast pick that moves the slow group's place (control)
   * - A ``BASE`` write held by a core reset and cut by the management reset, then a read of ``ID`` started in the
       same core reset (``resets``)
     - The reset synchronizer of the register handshake's core side held released, so that the core side keeps
       the cut write and answers the read with it (top)
   * - Back-to-back appends on slice 0 whose link writes move to a new word each time, with the reorder buffer full
       (``resets``)
     - The append's wait for room among the queue table's pending link writes lost, so that a pending link write is
       overwritten (top, control)
   * - Single-beat packets right behind one-line packets on slices 1 to 5 (``errors``)
     - The segmenter's current cell loaded in every cycle but those that take a cell, so that a one-line packet
       writes into the next free cell (top, control, slice 4)
   * - Every reorder slot of slice 0 filled with TX held, in two rounds four slots apart, each with a last line
       that arrives alone with the other poison mark (``errors``)
     - A poison mark written into one slot by every DRS, whatever the slot and the start state
   * - 48-byte packets back to back on slice 0 once its held NDRs have stalled RX (``workload``)
     - The segmenter's decision ahead lost while the next ``_sop`` beat waits in its input buffer, so that each
       packet waits a cycle at the head (control)

Survivors
^^^^^^^^^

Each mutant that survives changes nothing that the ports show within what the interface fixes. The reasons follow.
Sign-off replaces a mutant when a proof shows that it changes no output, and sets one aside when it shows only at a
RAM's pins while idle, in reads that no output uses, or while a clock gate's test pin is high. None of the six is of
a kind that is set aside. For two of them (the tracker entry's clock and the DRS router's turn) the proofs find
outputs that differ, since they move a cycle or change an order. For the other four the proofs end without a
verdict, in release 1.1's runs and in these. All six therefore count against the bars.

At the top, in the draw over all modules:

* The clock of write-tracker entry 109 of slice 1 inverted at its clock gate. Yosys names this net after a clock
  gate in station 1, since all of them hang on ``clk``. The entry's record (cell, queue, descriptor and drop) is
  then taken at the falling edge inside the cycle of a close, half a cycle early. The check and the retire read a
  record only once the entry is marked closed, and the mark is set at the rising edge that ends the close, where the
  real record is taken. The early value can therefore be seen only when a closed entry is closed again. Only the
  last cell of an oversize packet is closed again, with the end of packet and the drop. If that cell's line writes
  have all completed by then, the check passes it, and the packet's cells go back to the free list, one cycle sooner
  than with the real clock. The interface says only that these cells go back once every line write issued for the
  packet has completed (section Packet admission), so that cycle is free. The mutant is on the gate's clock pin and
  not on its test pin, so sign-off cannot set it aside. None of the four runs closes a cell again while the check is
  on it.
* In the RwD arbiter, the port of entry 5 of slice 0's shadow queue taken from a new offer even while the entry
  holds a line. A slice's shadow queue holds only the lines that the slice has offered and that are not yet
  granted, and the RwD output buffer of the slice (in ``slice_port``) holds four lines, so entries 4 to 7 never
  hold one. The queue has eight entries because the interface lets a slice hold up to 8 lines a channel (section
  Slice partition ports). The case cannot be reached with this slice. A copy of the RTL that reported the deepest
  shadow queue of any slice on either channel found four lines in the four runs. A proof would have to carry the
  slice's count of its own buffer through to the arbiter, so sign-off is unlikely to replace it.
* The turn bit of the DRS router read inverted. When both CXL ports hold a DRS for one slice in the same cycle, the
  other port goes first. The turn then also changes in cycles without such a meeting and stays the same through a
  run of them, so that one port can win a whole run. A copy of the RTL that counted such runs found one of 127
  cycles in the ``admission`` run. Each DRS still reaches its slice once, the slice still takes one DRS a cycle, and
  the one that waits stays in its skid buffer. The interface leaves free the order in which the two reach the slice
  (sections S2M flow control and Where requests meet), and each ``_ready`` follows only from its own skid buffer, so
  no check that keeps to the interface can tell the two apart. Sign-off has no rule that sets aside an order.

At the top, in the control draw:

* In slice 0's write tracker, the test that the check index differs from the write index held true. The test
  matters only when the two are equal, that is, when every entry opened so far has been checked. The check then
  looks at the entry that will be opened next. That entry is either unused since the reset or retired, and a
  retire clears its closed mark. The segmenter closes only the entry that it opens in the same cycle, whose mark
  the check sees only after the write index has moved on, or the last entry of the packet in progress, which is
  not yet retired. The entry is therefore not done, and the check does not step, with or without the test. A full
  tracker cannot make the two indexes equal either, because the check runs at most one packet, 18 cells, ahead of
  the retire, while the write index is then 128 entries ahead of it. The mutant changes nothing after a reset, and
  a copy of the RTL that reported every cycle with the indexes equal and the entry done found none in the four
  runs. A proof needs the three ring indexes and the 128 closed marks together.

In the slice:

* The correction of data bit 11 of a link entry is lost. ``ERROR_INJECT`` flips only data bits 0 and 1, and two
  flips together form an uncorrectable error, so no single-bit error in bit 11 can be made from the pins. The
  link memory's macros hold only what the slice wrote, so the case cannot be reached.
* One of the four lines of the link memory's write buffer is never loaded or written back. The buffer then merges
  and forwards with the other three lines, which changes no data and no order at the pins, only how often an append
  waits for a free line. The case of back-to-back appends in the ``resets`` run makes appends wait for a free line,
  and the data still comes out right. The lost write-backs change the macros' pins while they write, so sign-off
  cannot set it aside.
