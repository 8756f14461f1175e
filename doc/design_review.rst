Inhambane-VPU design review
===========================

The plan was reviewed against the requirements before design work started, by reviewers who
had no part in it. Each finding below has a failing case that they worked through, its
severity, the fix now in the plan, and the test or run that covers it. Bench runs are named by
their plusargs in ``design.json``. Flow runs have a record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A masked load (mask 0x00FF, VL 16) into a zeroed v1 is chained to ``VMAC v1, v2``. Beats 4
       to 7 reach the MAC from the result bus with data that the mask keeps out of v1, so the
       chained sum has 16 products and the unchained one 8.
     - serious
     - A consumer is chained only to a producer with its mask disabled and a vector length at
       least the consumer's. Otherwise it waits for the producer's last write.
     - bench ``+test=chain``
   * - R2
     - An AXI strobe held for 2.5 ns is sampled by ``clk`` twice, so a write-one-to-clear acts
       twice and wipes an error set between the samples. A one-cycle core answer is gone before
       the next AXI edge, so a read hangs.
     - serious
     - Requests are toggles that the core acts on only in ``axi_phase`` cycles. Answers are
       toggles with their data held as levels.
     - bench ``+test=axi``, unit bench ``tests/unit/vpu_axi_csr``
   * - R3
     - A unit-stride store of VL 4 at element address 1 puts one element in each half of word 1
       in beats 0 and 1. Both are read-modify-writes, and the second reads the word before the
       first has written it. A fill granted between a read and its write leaves the word
       matching neither order.
     - serious
     - A store alignment register writes whole words. Read-modify-write is kept for end words
       and for masked, strided or indexed elements, and locks its word from the read to the
       write.
     - bench ``+test=stores``, unit bench ``tests/unit/vpu_lsu``
   * - R4
     - A fill waiting behind a strided load is granted a cycle inside the next, chained,
       unit-stride load. That load's beat 0 slips and the chained MAC takes a stale result bus.
     - serious
     - An expired wait counter holds the next LSU op at issue for one slot. A started LSU op is
       never pre-empted.
     - bench ``+test=fill``
   * - R5
     - With one accumulator per lane, one lane cannot return separate even and odd sums. At the
       wrap limit, two lanes of 2^38 give 32767 with a 41-bit lane sum and -32768 with a 40-bit
       accumulator.
     - serious
     - Even and odd accumulators per thread and component for either lane count. The lane sum
       wraps in 40 bits and the rounding add is 41 bits wide.
     - model tests, bench ``+test=model`` (case ``limits``), unit bench ``tests/unit/vpu_mac``
       at one and two lanes
   * - R6
     - A MAC read-out into v3 followed by a full-length ALU write of v3 lets the older result
       land last. A later load into the source of a half-rate reader overtakes the read.
     - serious
     - An op does not start while an earlier op still reads or writes its destination.
     - bench ``+test=hazards``
   * - R7
     - With ``rst_n`` low and ``s_axi_aresetn`` high the master writes ``CONTROL``. The port
       accepts it with OKAY while the register is held in reset, and the value is lost.
     - serious
     - The AXI domain sees the core's reset and holds its readies low while either reset is
       asserted. A transfer accepted before the reset is answered with SLVERR.
     - bench ``+test=core_reset`` and ``+test=axi_reset``
   * - R8
     - With ``ret_ready`` low until the return FIFO is full, a returning op starts, runs and
       finds no room, so the return is lost or the pipe stalls.
     - serious
     - A return credit is taken at issue, counting returns in flight.
     - bench ``+test=ret``
   * - R9
     - About 80 clock gates with a hand-built trunk and ``-clk_nets`` left 72 gated branches
       unbalanced at 84 ps of skew.
     - serious
     - The tree builder builds the whole tree from the pin with the M5 clock-wire setting.
     - clock tree trials (run 05) and the first full pass (run 06, 47.9 ps routed at SS, read
       before the check read the SPEF back); run 12, with the SPEF read back: 61.4 ps of skew at
       SS, ``checks/clock_tree.tcl``
   * - R10
     - A stock tree of 300 ps at 52,000 cells, a 40 ps trunk and the 5% late derate give about
       357 ps, over the 350 ps limit.
     - serious
     - A budget of 50 ps to the root and 270 ps for the tree with its gate, with SLVT clock
       cells if needed.
     - clock tree trials (run 05) and the first full pass (run 06, 226.0 ps routed at SS, read
       before the check read the SPEF back); runs 09 and 10 missed with the SPEF read back (418.5
       and 373.8 ps), run 12 meets it at 333.6 ps, ``checks/clock_tree.tcl``
   * - R11
     - About 6,000 flip-flops swap to SDFHx1 after the floorplan, and taps add about 100 um2,
       which gives 56% where 53% was meant.
     - serious
     - The core is sized from the scan-swapped netlist with taps and macros.
     - floorplan run and its derivation in the specification, utilization figure of the CI
       floorplan check
   * - R12
     - Soft blockages keep placement out of the channels where the bank port registers must
       sit, and about 864 SRAM inputs needing five hold buffers each add some 4,300 cells.
     - serious
     - SRAM clock pins run about 50 ps early so that hold is met by skew. Channels are sized
       from their cells and pins, at least 12 um between register-file banks, and only the
       part behind the mouths is soft-blocked.
     - global route in runs 05 and 06, with the congestion map and the hold-buffer count
       (4,306 at the tree and 491 at global route in run 06); one SRAM-input hold buffer on
       run 12's routed database
   * - R13
     - 42 um of data banks, 28 um of register file and a south-half MAC add to 130 um against
       a core 121 um high.
     - minor
     - Bands of 42, about 10, 28 and 35 to 40 um from north to south.
     - floorplan run and its picture
   * - R14
     - A leaf with 25 flip-flops and a 25 fF macro clock pin reaches about 80 ps of slew at TT,
       over the 60 ps limit.
     - minor
     - Macro clock pins get their own drivers.
     - ``signoff`` clocks check
   * - R15
     - The platform marks SDF and ICG cells don't-use, and the SDFH Liberty has no test cell,
       so ``scan_replace`` finds nothing.
     - minor
     - Our own script swaps and stitches, with those cells freed.
     - scan run and the project's scan flush simulation
   * - R16
     - Thread 0's ``VADD`` of v0 and v1 needs banks 0 and 1 and the ALU. Thread 1 streams
       ``VMAC`` of v3 and v2 (banks 0 and 3) and thread 2 streams ``VCONJ`` of v3 (bank 1). At
       every ALU handover bank 0 holds a ``VMAC`` read, so thread 0 is skipped and thread 2
       takes the ALU again, for as long as both streams last.
     - serious
     - A head op that has waited 64 cycles becomes urgent, and no other thread starts an op on
       its banks or pipe until it has started.
     - bench ``+test=hazards``, unit bench ``tests/unit/vpu``
   * - R17
     - ``rst_n`` is sampled low at a shared edge while ``s_axi_aresetn`` is high. The AXI domain
       sees the registered reset only at the next shared edge, where a write is still accepted,
       and the control registers are reset at that same edge.
     - serious
     - The AXI domain also takes the ``rst_n`` pin at shared edges, the core holds its reset
       request until the AXI domain has taken it, and the control registers reset only after
       the accesses accepted up to then have been performed.
     - bench ``+test=core_reset``, unit bench ``tests/unit/vpu_axi_csr``
   * - R18
     - The block is signed off with both clock pins switching together. In the modem
       ``s_axi_aclk`` comes through the divider and can arrive 60 ps after ``clk`` at one copy. A
       core-to-AXI path repaired to meet hold with 10 ps then fails by about 50 ps at any
       frequency, and the block's Liberty model does not show the path to the modem's timing.
     - serious
     - The specification makes a pin-to-pin skew of at most 30 ps an integration requirement,
       and paths between the clocks carry it in their uncertainty (70 ps setup, 40 ps hold).
     - ``signoff`` slack in ``func`` and ``shift`` at both corners, with ``constraints/func.sdc``
   * - R19
     - Every op that reaches the far part of a reservation table does so only from some VL (an
       indexed store reads at ``I+17`` from VL 9). Thread 0 runs at VL 8, a ``SETVL 16`` is
       granted and a ``VSTX`` is staged with ``far_reach`` formed at VL 8, so it is clear. The
       ``VSTX`` is granted at VL 16 with reads at ``I+18``, ``I+22``, ``I+26`` and ``I+30``, the
       far gate stays shut and those reservations are lost. Another thread's read of that bank
       at ``I+18`` is then granted into the same slot.
     - serious
     - ``far_reach`` is formed from the op's class, split and shared-bank bits at VL 16, which
       covers every VL. A thread's stage is also loaded only after its previous op, a ``SETVL``
       included, has been granted. The workload's ``VLD``, ``VMACZ`` and ``VMACCZ`` stay below
       the boundary.
     - the gate assertions in ``vpu_issue``, active in all twelve bench runs (a copy without
       the far gate's staged term fails eleven of them on the assertion)
   * - R20
     - The far flip-flops move from free leaves to a gated branch, and gated branches are the
       latest in the tree. They launch into the conflict check that ends at the op-queue gate
       enables, +69.3 ps from ``rtab_q[9]`` in run 12. At the same depth a far bit clocked 61.4
       ps later (run 12's skew) keeps +7.9 ps, and one clocked 80 ps later (the skew limit)
       fails by 10.7 ps.
     - serious
     - The specification states the rule that the far leaves are clocked no later than the free
       leaves of the tables. The tree builder does not enforce it. The RTL keeps the far enable
       shallow, with ``far_reach`` registered in the stage.
     - setup slack at SS from the far table bits to the op-queue gate enables in run 15's
       sign-off, the next full run
   * - R21
     - Removing the reset or the ``SETVL`` term from a write gate changes no port, because a
       closed write gate means that every counter of its thread is zero and a chain flag is read
       only while its counter is not. That adds eight mutants that the testbench cannot kill to
       the enables stuck at 1, against release 1.0's margin of four in the control draw (18 of
       20, bar 14).
     - serious
     - The write gates have neither term, like the far gate. The chain flags can then keep a
       stale value through a reset or a ``SETVL`` while their counter is zero, and they are read
       only while it is not. Only the mask gate keeps its reset term, because 16 and 0xFFFF differ
       from the held values and the bench fails without it.
     - a copy without the mask gate's reset term fails all twelve bench runs;
       ``signoff run --only mutants`` on the gated RTL catches 30 of 30 and 19 of 20 in control;
       the mutant draw of run 15's sign-off, the next full run
   * - R22
     - The mask gate drives 188 flip-flops, eight leaves of 24, so it keeps a root buffer and its
       ``mask_left_q`` leaves are three cells after its clock pin. Its enable loses about 195 ps,
       not the 100 ps allowed, and the write and far enables about 150 ps.
     - minor
     - The figures and the cell count are corrected in the specification. About 1,015 ps remain
       against the 300 ps that six levels need.
     - clock-gating setup of the six gates at SS in run 15's sign-off, the next full run
   * - R23
     - The far range is fixed at read slots 31 to 17. If the read boundary comes down to bit 9
       for two lanes and the flag is left as it is, a non-split ``VSTS`` at VL 16 reads at
       ``I+10`` to ``I+16`` with ``far_reach`` clear, the gate stays shut and those reads are not
       reserved.
     - minor
     - ``FAR_READ`` and ``FAR_WRITE`` in ``vpu_issue`` set both the gated bits and the slots that
       set ``far_reach``.
     - the gate assertions in all twelve bench runs, which also pass with ``FAR_READ`` at 9
   * - R24
     - The spare grid's pitch of 21.5 um fits five rows in the 128.79 um core, not six, so the
       first and last rows stand 21.4 um from the core's edges. On the placed database with the
       spares, 4 to 17 logic cells a kind in the MAC band (y 1.2 to 2.3 um) were 30.2 to 31.1 um
       from the nearest spare, over the 30 um aim.
     - serious
     - The pitch is 21.4 um, six rows. Reach on the placed database is then 21.3 to 22.8 um.
     - the spare-cell check (reach by kind) in every full run
   * - R25
     - The first fix takes the counters' events from the issue unit at (60.7, 28.5) um to the
       counter gates at (145.8, 102.5) um, 162 um away, with one inversion. Timed on release
       1.1's routed database at SS, one spare ``INVx2`` leaves -5.9 ps (``OPS``) and +3.8 ps
       (``STALLS``), and an ``INVx2`` with four ``BUFx2`` from clusters on the way loses another
       43 to 61 ps, against the +25 ps target.
     - serious
     - Each cluster holds a strong inverter (``INVx4``) and a strong buffer (``BUFx4f``), and a
       long new net is driven once at its source. One ``INVx4`` gave +43.6 and +53.5 ps in the
       same estimate.
     - the trial ECO of the ``OPS`` and ``STALLS`` change, timed at SS with extracted parasitics:
       -12.4 ps on a stand-in base whose spares lay 20 to 30 um from the decision (run 25); on
       release 1.2's database, with the gates 6 to 10 um from the decision and one ``INVx4``
       each, ``STALLS`` +46.2 ps and ``OPS`` +79.7 ps (run 26)
   * - R26
     - The XOR spare was ``XOR2xp5``, which the flow's don't-use list bars (``*xp*``) as too weak,
       so the one barred cell in the block would be a spare.
     - minor
     - The XOR spare is ``XOR2x2``. The floorplan check fails on a spare kind that the don't-use
       list bars.
     - CI floorplan check, with a barred spare kind in its bad settings
   * - R27
     - The spare check fails on a spare whose output is connected or whose input has left its
       tie, so it fails on every database that a metal-only fix has changed.
     - minor
     - A fix lists the spares that it took, and the check judges only the rest for connections
       and reach.
     - the spare-cell check with a list of one taken spare on run 23's database (CHECK PASS) and
       with a list that names a register (refused, test ``spare_taken_unknown``), and on run 26's
       ECO database with its four taken spares (CHECK PASS)
   * - R28
     - All spare flip-flops are on ``clk`` in chains 0 to 6. A fix that needs a register on
       ``s_axi_aclk`` would move a spare's clock pin to an AXI leaf and leave it in a core
       chain, against the rule that no chain crosses a clock domain.
     - minor
     - The six clusters in the control area hold a second spare flip-flop on ``s_axi_aclk``,
       which the stitch puts on chain 7.
     - CI floorplan check (chain domains) and the scan flush in every full run
   * - R29
     - An ECO script that closes a chain around a spare flip-flop that a fix takes leaves that
       register unscanned and the chain one flip-flop shorter.
     - minor
     - A taken spare flip-flop keeps QN on its scan net, and the fix's loads join that net.
     - not run: the trial ECO takes no flip-flop

R16 to R18 come from a second review of the plan, made after the RTL was written. The same
review raised two more cases that the design already handled, and the bench now covers them:

- An indexed load whose every beat is split takes two access cycles a beat. Its write slots are
  reserved at ``I+9+2b``, two cycles a beat whatever the indices, so later ops on the same bank
  never meet its beats (``+test=hazards``).
- A chained consumer that is slower than its producer, such as a split strided store after an
  ALU op or a one-lane MAC after a load, reads each beat in its own slot from the forwarding
  stage or from the bank once written, so no beat is lost (``+test=chain``).

R19 to R23 come from a review of the clock gates in issue (specification, section Clock gates in
issue), made before the gates entered the RTL. It also asked for a new case with a ``SETVL`` of
8 to 16 directly ahead of far ops. The testbench and its cases are locked, so no case was added,
and the gate assertions check the same claim in the existing runs.

R24 to R29 come from a review of the spare cells (specification, section Spare cells), made
before the spares entered the flow. The same review recomputed the cluster's area, the budget,
the starting utilization, the counts in the insertion log, the don't-touch and FIRM marks and
the reach bound without macros, and found them right. It also raised a risk that it could not
show: an ECO's detailed route can move wires of untouched nets, clock trunks among them. The
trial ECO records the nets that it rerouted.
