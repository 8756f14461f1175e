Inhambane-VPU specification
===========================

The VPU is the four-thread vector execution cluster of the modem's baseband. It is hardened
as one flat ASAP7 macro, ``vpu``, closed at 800 MHz at the SS corner (0.63 V, 100 C) with 5%
on-chip variation, and placed four times in the modem beside the channel decoders. It holds
about 50,000 standard cells and eight SRAM macros.

Decoded vector ops arrive from the scalar front end on a 96-bit valid/ready port, one per
cycle, each tagged with one of four hardware threads. Elements are complex Q1.15 values, a
vector holds 16 elements, and the datapath moves one 64-bit beat of two elements per cycle.
Three pipes run concurrently behind an operand crossbar: a complex multiply-accumulate pipe,
an ALU and permute pipe, and a load-store unit on four data banks that the fabric fills and
drains. What is seen at the ports and registers is specified in the Inhambane-VPU interface
document. The cycle timing of every pipe is fixed in the Inhambane-VPU microarchitecture note.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - op queues
     - ``vpu_op_queue``
     - one-entry input buffer and one four-entry queue per thread
   * - issue
     - ``vpu_issue``
     - round-robin thread select, decode, scoreboard, bank reservation table, VL and masks
   * - register file
     - ``vpu_rf``
     - four banks, read and write sequencing, bank arbiter, forwarding for chaining
   * - operand crossbar
     - ``vpu_xbar``
     - bank selection and operand registers for every pipe operand
   * - MAC pipe
     - ``vpu_mac``
     - ``MAC_LANES`` complex lanes, accumulators, read-out
   * - ALU and permute pipe
     - ``vpu_alu``
     - element arithmetic, compare into masks, 512-bit permute buffer
   * - load-store unit
     - ``vpu_lsu``
     - address generation, data-bank arbiter, alignment, fill and drain
   * - scalar return
     - ``vpu_ret``
     - eight-entry return FIFO and port
   * - AXI slave
     - ``vpu_axi``
     - AXI4-Lite protocol in the ``s_axi_aclk`` domain
   * - control registers
     - ``vpu_csr``
     - control, status, error and performance counters in the ``clk`` domain
   * - wrappers
     - ``vpu_rf_bank``, ``vpu_data_bank``, ``vpu_clock_gate``
     - the SRAM macros and the integrated clock gate

Clocking
--------

``clk`` runs at 1.25 ns. ``s_axi_aclk`` runs at 2.5 ns and comes from the modem's clock
generator as ``clk`` divided by two, so every rising edge of ``s_axi_aclk`` coincides with a
rising edge of ``clk``. Both clocks enter at the southwest corner. The paths between the two
domains are timed as ordinary synchronous paths with a 1.25 ns window, and there are no
synchronizers.

The two clocks reach the block by separate routes, one through the divider, so their pins need
not switch together. The modem must deliver the rising edges of ``clk`` and ``s_axi_aclk`` at the
block's pins within 30 ps of each other, at every corner. The paths between the domains are
internal to the block and absent from its Liberty model, so the modem's timing cannot see
them. The block therefore carries the 30 ps itself: paths between the clocks are timed with
70 ps of setup and 40 ps of hold uncertainty, against 40 ps and 10 ps elsewhere.

The AXI domain keeps a register that toggles every ``s_axi_aclk`` cycle. The core registers it
and compares the two, which gives ``axi_phase``, high in the ``clk`` cycles that end on a shared
edge. Every AXI-to-core request is a toggle that the core acts on only in an ``axi_phase``
cycle, so a request held for a whole ``s_axi_aclk`` cycle acts once. Every core-to-AXI answer
is a toggle with its data held as a level until the next request, so it is never lost between
two shared edges.

Both resets are synchronous and active low. ``rst_n`` is registered at its pin and fanned out
through one register per unit, so the core state takes its reset value two edges after the pin
is sampled low. The registers that drive ``op_ready``, ``fill_ready``, ``drain_req_ready``,
``ret_valid`` and ``drain_valid`` take the pin directly, so these ports drop at the first edge.
``s_axi_aresetn`` is registered at its pin in the AXI domain in the same way. The core sees the
AXI reset as a registered level. The AXI domain takes the ``rst_n`` pin at shared edges, and
also a request that the core raises from the pin and holds until the AXI domain has taken it,
so that a pulse between two shared edges is seen too. The AXI readies are low while either reset
is seen. The control registers reset only once the accesses that the AXI port took before it saw
the core reset have been performed. The Inhambane-VPU interface document, section Resets, gives
the cycles.

In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` at 1. Every register is a scan
flop and every clock gate is an integrated clock gate whose test enable is ``scan_en``.

Pipelines and the two fixed latencies
-------------------------------------

An op is granted by issue in cycle ``I``. Its source beats are read from the banks from
``I+2``, registered in the operand registers at the end of the following cycle, and enter the
pipe's first stage in ``I+4``. Results return on each pipe's result bus at a fixed offset
that issue knows, so issue reserves every bank read and write slot of an op before it starts
and a started pipe never stalls.

The accumulate loop sets the frequency. In one cycle the beat's thread selects its
accumulators, the 33-bit product is merged, the 40-bit carry-propagate add completes and the
clear of a new sum is applied. The products are formed in the two cycles before, and
rounding and saturation of the read-out run in three stages after the loop.

The loop's registers are the 640 accumulator flip-flops ``u_mac.g_thread[t].acc_{even,odd}_{re,im}[n]``
(4 threads, 2 phases, 2 parts, 40 bits). Synthesis keeps their names, so the project's
accumulate-loop check finds them by name in the synthesized netlist and in the database, counts
them in both, and times the worst path from any of them to the D pin of each at SS, with
extracted parasitics on a routed database. It fails if a path is under an exception or
required later than one period. The SPEF is written and read back before timing, since
extraction alone leaves the timer with ideal wires. In run 12, the signed-off run, all 640
stand in the RTL, the synthesized netlist and the final database, every one has a single-cycle
path from the accumulators, and the worst has +394.7 ps of slack through 17 cells
(``u_mac.g_thread[0].acc_even_im[13]`` to ``u_mac.g_thread[3].acc_odd_im[39]``), well above the
block's worst path of +69.0 ps (run 10: +393.8 ps). The record of run 09 gave +533.7 ps, read
with ideal wires; read properly it is +386.6 ps.

The second fixed latency is load to chain. A unit-stride load is granted in ``I``, computes
its word address in ``I+1``, arbitrates the data banks in ``I+2``, accesses them in ``I+3``,
registers the SRAM output in ``I+4``, aligns the elements in ``I+5`` and drives its result
bus in ``I+6``. The earliest chained consumer issues in ``I+3``, reads in ``I+5`` and
registers beat 0 from the result bus at the end of ``I+6``. The latency is therefore 6 cycles
against the limit of 8, and a consumer that issues up to two cycles later still meets it.

.. list-table:: Latencies
   :header-rows: 1

   * - path
     - cycles
   * - issue to first operand in a pipe
     - 4
   * - ALU element op, issue to result bus
     - 5
   * - ``VMUL`` with one lane, issue to result bus
     - 8
   * - read-out, issue to result bus or return FIFO
     - 7
   * - ``VLD``, issue to result bus
     - 6
   * - load to chain
     - 6, limit 8
   * - ``VPERM``, issue to first result
     - 13

Throughput
----------

With one lane the MAC pipe takes one beat every two cycles, so a 16-element
multiply-accumulate occupies it for 16 cycles, and issue starts the next multiply op with no
gap. A FIR or correlation step needs one
load of 8 cycles and one multiply-accumulate of 16, so the MAC pipe runs at full occupancy
when four threads interleave, and issue has fifteen free slots in every sixteen cycles for
loads, read-outs and vector-length changes. The thread offset of one bank keeps the
four threads' reads of one register number in different banks. The target is a MAC busy share
of at least 85% on the sustained workload of four threads running FIR and correlation, and it
applies to ``MAC_LANES = 1``.

Four threads, each repeating an output step of two 16-element unit-stride loads, a ``VMACZ`` or
``VMACCZ``, a ``VMAC`` or ``VMACC`` and a read-out, offered round-robin one op a cycle with
``ret_ready`` high, keep the MAC pipe busy 97.0% of cycles with one lane. With
``MAC_LANES = 2`` they keep it busy only 67.6%, while the LSU, which runs one op at a time, is
busy 76%. The two-lane configuration therefore carries no throughput target.

Size and MAC lanes
------------------

The cell count was an estimate of 50,000, and the number of complex MAC lanes moves it most.
The first synthesis of the full RTL with two lanes gave 56,694 cells. Synthesized side by side,
the same RTL gave 57,484 cells with two lanes and 50,803 with one, so the block is built with
one lane (``MAC_LANES = 1``), which comes nearest the plan. The accumulators stay even and odd
per thread, so results are identical and the MAC pipe takes each beat in two cycles, which
halves its throughput. The planned size is corrected to 51,000 cells. The run records give the
figures of each synthesis.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - ports
   * - register file
     - ``fakeregfile_64x64``
     - 4
     - 8.36 x 28.0
     - one read and one write with a bit write mask, M4 pins on the left edge
   * - data memory
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - one port, no write mask, M4 pins on the left edge

The kit's Liberty for both macros is a typical view only, with 218 ps from clock to output and
50 ps of setup and hold. The kit ships no Liberty for the register file and a model with the
wrong ports, so we generate its Liberty from the LEF pin list with the same figures and write
our own behavioural models of both macros. The typical views are derated by 10%, and every
figure that depends on them is an estimate.

Floorplan
---------

The outline is a rectangle of width to height 1.25:1. Its core is sized for a starting
utilization of 53% of the netlist that enters the floorplan: the synthesized cells after the
scan swap, the taps and the macros.

- Macros: 4 x 8.36 x 28.0 + 4 x 16.72 x 42.0 = 3,745 um2.
- Scan swap: DFFHQNx1 (0.292 um2) becomes SDFHx1 (0.365 um2), 25% larger, on every flip-flop.
- Core area = (cells after the swap + taps + macros) / 0.53, width = sqrt(1.25 x area),
  height = width / 1.25.

With the planned 6,500 um2 of cells after the swap, the core is 19,330 um2, or about 156 x 125
um. The floorplan stage computed the outline from the synthesized netlist with this formula
until the RTL freeze. Since then it builds the frozen outline and reports beside it the
outline that the formula gives for the current netlist. The figures of each run are kept in
its run record.

RTL freeze. The RTL is frozen from commit ``988dc6a``, in which the op queue's input buffer
lost a second entry that coverage showed never to fill. The outline is fixed with it: die
163.688 x 130.950 um, core 161.514 x 128.790 um in 477 rows inside a 1.08 um margin, which the
formula gives for the frozen netlist at a starting utilization of 52.91% (run 07). The CI
floorplan check holds the die to these figures and the starting utilization to 53% within half
a point. A later RTL change needs a reason from a report, a review finding or a failing test,
and its run record names it.

One change followed. In run 07 the worst setup path at SS ran from the ``RUN`` control bit, by
the AXI port at the east edge, across the die to the enables of the op-queue clock gates by the
west edge, and missed by 7.0 ps. ``RUN`` is now registered a second time in the issue unit,
beside its consumers, so it reaches issue one cycle later (see the control register in the
interface document).

The floorplan follows the data flow, with the register file in the middle as the hub. From
north to south the bands are these.

- Data banks, 42 um, flush with the core's top edge, as two mirrored pairs (MY and R0) whose
  pin edges face a shared channel. Fill and drain pins sit on the north edge above the
  channels.
- The LSU strip, about 10 um, south of the data banks.
- Register-file banks, 28 um, in a row across the middle, again as mirrored pairs facing
  channels. The crossbar sits at the channel mouths, with its buses running north to the LSU,
  south to the MAC, east to the ALU and west to issue.
- The MAC lanes in the south 35 to 40 um, one lane on each side of the accumulators.
- Op queues, issue and the return FIFO along the west edge, the ALU and permute pipe east of
  the register file, and the AXI slave and control registers along the east edge.

The bands add up to 42 + 10 + 28 + 40 = 120 um, within the 125 um core height, with the rest
as margin between the register-file row and the MAC band.

Each register-file channel carries the pins of two banks, 208 pins each on a 28 um edge, and
holds the bank port registers: about 150 flip-flops a bank for write data, write mask, write
and read addresses and forwarding, about 55 um2 a bank after the scan swap. The SRAM inputs
need 50 ps of hold at every corner. We meet it by skew, since the macro clock pins are driven
ahead of the registers, and budget at most two hold buffers per input, about 30 um2 a bank.
Two banks then need about 170 um2 in a 28 um channel, which is 10 um at 60% density, so the
channels are 12 um wide. The port registers are placed at the channel mouths, and only the
rest of each channel is soft-blocked.

Macros keep R0 or MY, so their M4 pins stay horizontal. Pins are placed by edge: op input,
scalar return and ``rst_n`` on the west edge, fill and drain on the north edge, the AXI port on
the east edge, ``clk`` and ``s_axi_aclk`` at the southwest corner, and scan on the south edge.

Clock tree
----------

The clock enters at the southwest corner. The tree builder builds one tree per clock from the
pin, with clock wires estimated on M5 (``set_wire_rc -clock -layer M5``) and a non-default rule
on the upper levels. Its latency balancer then evens out the subtrees behind the clock gates
with delay buffers sized by its own delay model; in run 09 that put up to three of them (85 ps)
on the way to a quarter of the flip-flops, and the tree, read with the SPEF, had 418.5 ps of
insertion and 153.0 ps of skew at SS. The flow therefore takes those delay buffers out and
balances by the timer's own arrivals: the tree buffers ahead of the clock gates that drive only
buffers and clock gates become BUFx16f, the wire from the clock input buffer to the roots gets
a repeater halfway, and the tree is routed globally. A buffer or clock gate that arrives more than 25 ps after the
earliest tree load of its net, which happens where the route detours round a macro, gets a
BUFx16f repeater halfway from the net's driver to it, outside the macros. Then, from the roots
down and one tree level at a time, each buffer or clock gate whose latest flip-flop arrives a
step or more before the latest of all gets BUFx4 balance buffers in front of it; each round's
buffers are routed globally before the arrivals are read again.

The insertion limit is 350 ps and the skew limit 80 ps, both at SS with the late derate, so
that the block matches its sibling clusters. Skew is measured over the flip-flops' clock pins,
and both are read with the routed block's SPEF. At the tree stage the estimate with M5 clock
wires came within 7 ps (one standard deviation) of run 09's routed arrivals, and those were
1.154 times the estimate less 56.4 ps, so the estimate's spread grows by about 15% once routed.
Run 10 balanced every flip-flop to 282.5 to 324.1 ps at the tree stage, and routed it reads
373.8 ps of insertion and 93.2 ps of skew at SS: the limits are not met. The late flip-flops
are 458 in the LSU behind one ten-load branch of the tree, 47 to 51 ps later than estimated;
on run 10 the placement estimate followed the routed arrivals with a correlation of only
0.371, while the global router's parasitics followed them at 0.977 (3.3 ps standard
deviation), and run 10's routed arrivals were 23.5 ps earlier than its global-route ones. The
cause of the late branch was a detour: the global route reached three of the star's ten loads
by a 45 um path south of a register file, partly on M3, with 170 ps of slew. The balance has
therefore moved to global-route parasitics, with the detour repair above. On run 10's
placement that put ``clk`` at 292.9 to 357.6 ps at the end of the global-route stage, against
run 10's 297.7 to 398.7 ps (global-route parasitics both, so estimates). Run 12, the clean run
of that flow, reads 333.6 ps of insertion and 61.4 ps of skew at SS with the SPEF read back,
and 231.1 and 46.9 ps at FF: the limits are met, by 16.4 and 18.6 ps.

The clock network took 4.70 mW of release 1.0's 12.15 mW of cell power on the workload, more
than all the flip-flops (run 13, estimates). The tree builder had clustered its leaves by
buffer capacitance, so that about 1,100 leaf buffers drove 7 to 9 flip-flops each, and it had
added 890 dummy loads for its own balance. The tree is therefore built for power within the
insertion and skew limits:

- leaves are clustered by count and spread, 24 flip-flops within 30 um at most, and the
  builder adds no dummy loads;
- behind a clock gate, sibling leaves are merged while they stay within those limits, and
  each leaf buffer is sized by its load (BUFx4 up to 8 flip-flops, BUFx8 up to 16, BUFx12
  above);
- a clock gate whose root buffer drives six loads or fewer drives them itself as an
  ICGx4 SLVT, which takes one buffer delay off the gated paths, the latest of the tree;
- BUFx16f is kept to the trunk ahead of the gates.

The tree stage balances on a global route of its own, but each later full route takes the
tree's nets anew, and the power tree's smaller buffers feel it more: two full routes of one
database put single flip-flops up to 33 ps apart, most of it on the trunk wires ahead of the
free-running leaves. Trial i of run 14 was balanced to 333.6 ps at the tree stage, read 353.6 ps
on the global-route stage's route and 350.3 ps routed, with the SPEF. The global-route stage
therefore brings the latest flip-flops under 335 ps at SS on its final full route, the one that
detailed routing follows. In each round, every leaf driver with a flip-flop past that loses the
nearest balance buffer on its way from the clock input, or, where it has none, the first tree
buffer or clock gate below the largest size on that way is made one size larger; the changed
nets are routed again before the next round reads the arrivals. On commit 4c65086's placement,
a trial of this stage took 119 balance buffers out in four rounds and moved ``clk`` from 292.5
to 350.8 ps to 280.7 to 334.9 ps (global-route parasitics, so estimates). Run 16, the clean run
of this flow, did the same, and its routed database reads 309.4 ps of insertion and 60.4 ps of
skew at SS with the SPEF read back, and 212.3 and 41.5 ps at FF.

The SRAM clock pins are taken off before the tree is built and then driven from their own
buffers at a higher tree level, ahead of the registers that launch into them (80.5 to 97.2 ps
before the mean flip-flop in run 12, an estimate). That meets the macros' 50 ps hold by skew
instead of with thousands of hold buffers, and keeps their 25 fF pins off the register leaves'
slew. The ``s_axi_aclk`` tree is delayed to the core tree's
mean insertion, so the crossing paths need little hold repair. A flip-flop or clock gate more
than 25 um from its net's driver hangs on a copy of that driver (a buffer or a clock gate with
the same inputs) placed among its neighbours, at the same tree level, since the tree builder's
leaf clusters behind a clock gate can spread over 100 um, and such leaf nets broke the
clock-pin slew limit and moved hold after routing. Clock gates sit at each pipe's stage
enables, each thread's accumulators and the macro interfaces. Registers on port paths are not
gated.

Clock gates in issue
~~~~~~~~~~~~~~~~~~~~

Most of the flip-flops that release 1.0 left on the free clock hold issue state that changes in
a few percent of cycles. We put 508 of them behind six clock gates in ``vpu_issue``. Each gated
block keeps its reset branch and hold multiplexers and only takes the gated clock, so a closed
gate removes only edges at which the register would have kept its value. No port register is
gated.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flip-flops
     - enable
   * - ``u_mask_gate``
     - ``vl_q``, ``mask_q`` (two masks a thread), ``mask_left_q`` (two counters a thread)
     - 20 + 128 + 40
     - ``rst_n`` low, ``mask_valid``, any bit of ``mask_left_q``, or a staged ``SETVL``,
       ``SETMASK`` or compare in any thread
   * - ``g_score[t].u_write_gate``, one per thread
     - ``wr_left_q[t]``, ``chain_ok_q[t]``, ``chain_load_q[t]``
     - 4 x (40 + 8 + 8)
     - any bit of ``wr_left_q[t]``, or a staged op of thread ``t`` that writes a vector register
   * - ``u_far_gate``
     - bits 30 to 16 of ``rtab_q[k]`` and 22 to 14 of ``wtab_q[k]`` in the four banks
     - 60 + 36
     - any of these bits, or a staged op with ``far_reach`` set

Every enable term is a register output. Apart from the unit's reset, only ``mask_valid`` comes
from outside issue (the ALU, about 100 um away). None is ``grant`` or ``take``, because the
grant path already ends at the op-queue gate enables, the worst clock-gate enables of run 12
(+69.3 ps at SS). A staged op may wait many cycles, so the enables are wider than the writes,
but each covers every cycle in which one of its registers can change:

- A grant changes these registers only through ``grant[t]`` and the class bits of ``st[t]``,
  and ``grant[t]`` implies ``st_valid[t]``, so the staged term is set in the cycle of every such
  grant.
- The ALU writes a mask only with ``mask_valid``.
- A counter that is not zero opens its own gate and counts down, and one at zero holds.
- The tables shift down one bit a cycle and take in the granted slots, so the far part changes
  only while one of its bits is set or far slots are granted.

The far part is set by two localparams, ``FAR_READ = 16`` and ``FAR_WRITE = 14``, which give
both the gated bits and the test for ``far_reach``. ``far_reach`` is a stage bit that the shared
decoder sets when the op's last read slot is later than ``I+16`` or its last write slot later
than ``I+14``. It forms both slots from the op's class, split and shared-bank bits at VL 16, so
the bit covers the op whatever VL is in force at its grant. With one MAC lane only these
reservations reach the far part:

- reads of split strided and indexed stores (every fourth slot up to ``I+30``) and of the second
  source of a shared-bank op (``I+17``);
- writes of permutes (``I+13`` to ``I+20``), split strided loads, indexed loads, shared-bank
  ops, and one-lane ``VMUL`` and ``VMULC`` (``I+8+2b``).

Unit-stride loads write by ``I+13``, and a multiply-accumulate whose sources lie in different
banks reads by ``I+16``. The workload's ``VLD``, ``VMACZ`` and ``VMACCZ`` are of these kinds, so
they never open the far gate. With two lanes the reads end at ``I+9``, and ``FAR_READ`` could
come down to 9.

Both resets are synchronous, so a gated register resets only at an edge that its gate passes.
``rst_n`` in issue is the unit's own copy from the reset tree.

- The mask gate has a reset term, because 16 and 0xFFFF differ from the held values. Without
  it, a ``SETMASK`` of 0x00FF followed by a one-cycle reset would keep 0x00FF.
- The write gates have neither a reset nor a ``SETVL`` term. While a write gate is closed every
  ``wr_left_q[t]`` is zero, so the counters need neither. The chain flags can then keep a stale
  value through a reset or a ``SETVL`` while their counter is zero. A flag is read only while its
  counter is not zero, and the grant that loads the counter writes the flag too.
- The far gate has no reset term, because a closed far gate holds only zeros, its reset value.

A term that changes no port would only add a mutant that no test can kill, which is why the
write and far gates go without one. The six gates take ``scan_en`` on their test enable, so
shift opens them all. After shift both resets are applied, the mask gate opens on ``rst_n`` and
the others on any bit that is set. In the four-state check an unknown enable passes an unknown
clock, which the simulator takes as an edge, so these registers reset with the rest. The four
``far_reach`` flip-flops lengthen the scan chains.

Issue checks its gates in simulation. For each gate, an assertion compares the value that the
free clock would load with the present value in every cycle in which the enable is low, for
every register behind the gate. The chain flags are left out in reset and ``SETVL`` cycles, as
above. The assertions stand under ```ifndef SYNTHESIS``. Synthesis defines it and ignores
assertions, as do the sign-off mutant and equivalence readers, so the assertions run in every
bench run and change no netlist.

Each enable is five or six levels deep (a 40-bit or 96-bit OR and the staged terms). The ICG
needs 41 to 60 ps of setup at SS against 10 to 15 ps for a flip-flop, and its clock pin is
reached ahead of the leaves that launch the enable. The mask gate's 188 flip-flops make eight
leaves of 24, more than six, so it keeps a root buffer, and its own ``mask_left_q`` leaves are
three cells (gate, root and leaf buffer) after its clock pin, about 60 + 3 x 45 = 195 ps. The
write and far gates drive three and four leaves, so under the tree rules they drive them
directly as ICGx4 SLVT, about 60 + 2 x 45 = 150 ps. That leaves about 1,015 ps of the period
after the 40 ps uncertainty, against about 300 ps for six levels at the accumulate loop's rate
(17 cells in about 800 ps, run 12).

The far flip-flops also launch into the conflict check and the grant, which end at the op-queue
gate enables (+69.3 ps from ``rtab_q[9]`` in run 12). A far bit clocked later than the free
table by the whole 80 ps skew limit, at the same depth, fails by 10.7 ps. The rule is therefore
that the far leaves are clocked no later than the free leaves of the tables. The tree builder
does not enforce it, and the RTL only keeps the far enable shallow, with ``far_reach``
registered in the stage. The slack of these paths at SS is read in the timing of the next full
run. The write flip-flops reach only registers and their own gate, so they are not on this path.

In a trial of these gates on the workload run, the gates were open in 0.5% (mask), 10 to 23%
(write, by thread) and 0.5% (far) of cycles. At 1.0 to 1.14 uW per free flip-flop (run 14) less
about 4 uW per gate, they save about 184, 174 and 92 uW, 0.45 mW at TT in all (an estimate), or
3.7% of release 1.0's 12.15 mW of cell power. The leaf buffers that stop come on top. The six
gates join the 117 in the tree, and insertion and skew at SS are read again against 350 and 80
ps in the next full run.

A fault that only widens an enable, such as an enable stuck at 1, leaves every port unchanged,
so no test can kill it. Each gate adds two to four such operators to the control mutants, of
which release 1.0's draw caught 18 of 20 against a bar of 14.

On the gated RTL we ran the following.

- The twelve bench runs pass with the assertions active, and the four-state check reads 0
  unknown samples in 288.
- ``signoff run --only mutants`` catches 30 of 30, and 19 of 20 in control logic. The survivor
  is 106 (``u_rf.g_bank[0].write_valid_q`` stuck at 1), as in release 1.0.
- Coverage reaches 99.8% of lines and branches. The one branch that no run reaches is the reset
  of the far part, because no run resets issue while a far reservation is in flight.
- Synthesis gives 46,545 cells, 123 clock gates and 9,309 flip-flops, against 46,770, 117 and
  9,305 in run 13, with all 640 accumulator flip-flops under their names. Mapping alone moves the
  count by a few hundred cells, and an earlier ordering of the same logic gave 46,894.
- In copies of the RTL, the mask gate without its reset term fails all twelve runs, the far
  gate without its staged term fails eleven on the assertion, and ``FAR_READ`` at 9 passes all
  twelve.

Tree insertion and skew with the new gates, the setup of the six enables, the slack from the
far bits to the op-queue gates and the sign-off mutant draw come from the next full run.

Power recovery on the routed database
-------------------------------------

Timing repair makes a cell SLVT wherever a path is short at the stage that it runs, and by the
routed database most of those paths have slack again. An SLVT cell takes more internal power
than its LVT twin: on release 1.0's routed database, with signoff's power recipe and the
workload's activity, making every one of the 6,484 SLVT logic cells LVT took 0.39 mW off the
12.15 mW of cell power (an estimate), where making all 9,279 flip-flops RVT took 0.12 mW and the
3,407 LVT logic cells RVT 0.03 mW. LVT and SLVT twins share footprint and pins (their LEF
differs in the implant layers only), so the swaps keep every wire.

The ECO stage therefore makes an SLVT cell off the clock network LVT where every pin has at
least 80 ps of setup slack at SS, with the extracted parasitics, and its outputs' slew is at
most half the Liberty limit. It then takes back the swapped cells on the worst path to every
endpoint under 50 ps of setup slack or 3 ps of hold slack, until none is; if that does not
settle, or slew or capacitance violations grow, every swap goes back. The setup floor is twice
the +25 ps target, and the swaps can only slow a data path, so hold gains. Flip-flops keep
their threshold: the floors are checked in ``func`` only, and a slower flip-flop's hold time
would move the ``shift`` mode's scan links. On release 1.0's routed database, as a trial of the
stage, 6,319 cells became LVT after 99 went back, setup WNS moved from +69.0 to +53.4 ps and
hold WNS from +4.9 to +4.8 ps, and the cell power fell by 0.39 mW (estimate). In run 16 the
stage made 4,103 of 4,236 SLVT cells LVT after 86 went back, with setup WNS +54.1 ps and hold
WNS +0.8 ps after it, and left 2.32% of the cells SLVT.

Power grid
----------

The grid has M1 and M2 rails, straps on M5, M6 and M7, and a mesh on M8 and M9 whose straps are
the block's power pins. Over each register-file bank, which draws about 9 mA in an 8.36 um wide
footprint, the M5 straps stand at 1.08 um instead of 5.4 um. Signals use M1 to M7 only. The
static drop must stay within 2.5% per rail, with 2 mW per register-file macro and 3 mW per data
bank added to the simulated power.

Scan
----

There are eight chains. Chains 0 to 6 hold the core-domain registers and chain 7 the AXI-domain
registers, so no chain crosses a clock domain. OpenROAD's scan replacement does not work on
ASAP7 as installed, so our own script swaps DFFHQN for SDFH, frees the SDF and ICG cells from
the platform's don't-use list, and stitches the chains by location. Scan state is meaningless
after shift, so both resets are applied before functional operation.

The block is flat, so timing across a hierarchy of hardened partitions does not apply.

Spare cells
-----------

The block ships in four copies, so a functional fix found after the base layers are made must
go in by metal only. We keep spare gates and flip-flops in the base layers for that: a fix takes
the nearest free spares, and only wires and vias change.

A fix in this block is most likely a counter, an enable, a select or one more register bit in
issue, the control registers or the load-store unit. Each cluster holds the gates that such a
fix is built from.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 10 44

   * - kind
     - cell
     - a cluster
     - block
     - used for
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 1
     - 87
     - polarity, an XNOR from the XOR, the select of the mux
   * - driver
     - ``INVx4_ASAP7_75t_L``
     - 1
     - 87
     - a long new wire, driven once from its source, with polarity
   * - buffer
     - ``BUFx4f_ASAP7_75t_L``
     - 1
     - 87
     - a long new wire without inversion
   * - nand
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 174
     - enables and decodes, a wider AND with the inverters
   * - nor
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 174
     - enables and decodes, a wider OR with the inverters
   * - xor
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 87
     - a counter bit, a compare
   * - mux
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - 87
     - a two-input mux, with an inverter on the select
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 87
     - a register bit on ``clk``
   * - axi_flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1 in the control area
     - 6
     - a register bit on ``s_axi_aclk``
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 87
     - holds the cluster's inputs low

Every spare is LVT. A metal-only fix cannot change a cell's threshold, since each flavour has
its own implant layer, so the spares must be as fast as the logic they join, which is LVT after
power recovery. SLVT spares would leak more while idle and count against the SLVT share. No
spare is a cell that the flow bars from synthesis and repair (``*xp*`` and ``*x1p*``).

A new net across the block is driven once, at its source, by the driver or the buffer. A chain
of small buffers from the clusters along the way is slower: for the 155 um from the issue unit
to the counters at the east edge, an ``INVx2`` and four ``BUFx2`` lost 43 to 61 ps against one
``INVx2`` alone, and one ``INVx4`` gained about 50 ps over one ``INVx2`` (design review, S2).

Placement. The clusters stand on a grid of 20 x 21.4 um over the core, eight columns by six
rows. Over the units where a fix is likeliest, a second grid puts one more cluster between each
four grid points. These dense areas span the middle 80% of each unit's cells in x and y after
global placement: issue with the op queues along the west edge, the control registers with the
AXI slave at the east edge, and the load-store unit. A point on a macro moves to 2 um off the
macro's nearest edge, and a point within 6 um of a cluster already placed is dropped. Each
cluster's 11 cells go side by side in one row, 4.9 um wide, and are legalized with the rest of
the design. On release 1.1's placement this gives 87 clusters, 48 on the grid and 39 in the
dense areas.

Reach. Without macros, no point of the core lies further than 10 + 10.7 = 20.7 um (Manhattan)
from a grid point. The macros push some clusters to their edges, so we aim at 30 um: the
project's spare-cell check measures, for each kind, the longest Manhattan distance from any
placed logic cell to the nearest spare of that kind on the final database. Logic cells are the
placed cells other than spares, ties, physical cells and clock-tree buffers. The AXI flip-flops
are measured from the AXI slave's cells only. On release 1.1's placement with the spares, the
reach was 21.3 to 22.8 um by kind, and 18.1 um for the AXI flip-flops.

Budget. The 876 spares and 87 ties take 116.3 um2, or 1.61% of the 7,225 um2 of standard cells
at placement (limit 2%). With release 1.1's netlist the starting utilization at the frozen
outline rises from 52.63% to 53.19%, within one point of 53%.

Ties and keeping. Each cluster's gate inputs are on its own tie cell, and the gates' outputs
are left open. The spares and ties are inserted after global placement, before the scan chains
are stitched. Gates, ties and tie nets are marked don't-touch at once, so no later repair sizes,
buffers or removes them. ``global_connect`` passes over don't-touch cells, so their supplies are
joined first. After legalization in the placement stage every spare and tie is made FIRM, so
the clock tree, global route and ECO stages place around them and never move them. The spare
check compares each spare's master, place and orientation on the final database with the placed
one, and fails on a spare gate whose output is connected or whose input has left its tie,
except for the spares that a metal-only fix lists as taken.

Flip-flops. The spare flip-flop is the scan flip-flop that every register uses, with D tied low,
its clock pin on the ungated core clock and its scan pins stitched into a chain like any other
register. We keep it on a live leaf for two reasons. A fix that takes it then connects only D
and QN, and never edits the clock tree, whose insertion delay and skew are signed off. And the
block is full scan: a spare on a chain is tested with the rest, and stays scannable once a fix
uses it, with the chain's order and length unchanged. A spare flip-flop with its clock tied
would need a leaf buffer within reach and a tree edit in metal, and would leave an unscanned
register behind every fix. The cost is clock power on 93 of the 9,402 flip-flop clock pins, about 1.0%,
which the power table states as a class of its own with the spares' leakage. The tree builder
must connect the flip-flops' clock pins, so they are not marked don't-touch, and FIRM placement
keeps them in place. The six clusters in the control area hold a second flip-flop on
``s_axi_aclk``, which the stitch puts on the AXI chain, so a fix in the AXI domain needs no
clock pin moved and no chain crosses a domain. When a fix takes a spare flip-flop, its QN keeps
driving the next scan input, and the fix's loads join that net.

Sign-off. Each spare gate's output is open, so the structure check sees no constant output and
no unread input, and needs no ``allow`` row. The spare flip-flops are 93 registers that the RTL
does not hold. Their D input is constant and their output reaches only the next scan input, so
in functional mode, where ``scan_en`` is held at 0 (``[[inserted]]``), they drive nothing that
``equiv`` and ``rtl`` compare. Both checks passed on a placed database with the spares, without
any setting for them.

Metal-only fix. A fix is made as an ECO. The base's RTL and
scripts stay as they are, the RTL and test change is a patch, and a script on the base's routed
database takes the nearest free spares of each kind, moves their inputs from the tie to the new
nets, reroutes only the touched nets and writes the database, GDS and views. Its own sign-off
configuration holds the base's final database as the start of a ``[frozen]`` table that keeps
``base_layers``, and proves ``equiv`` against the re-synthesised patched RTL.

Verification
------------

The reference model is written in Python and is bit-exact for every op. The self-checking
top-level testbench is written from the interface document and has its own reference. Its
runs cover the sustained workload, which prints ``FIGURE mac_busy_pct``, load-to-chain latency,
which prints ``FIGURE load_chain_cycles``, each reset alone in mid-traffic with an access in the
first cycle after each reset ends, and every serious finding of the design review. One run
replays the programs that the reference model generates.

Sign-off is the installed ``signoff`` command, configured in ``signoff/vpu.toml`` with the
locked limits. Our own scripts measure the scan flush through every chain, the four-state
check after reset, the SLVT share, the utilization of the outline, insertion delay and skew,
the accumulate loop's slack, depth and register names at SS, and the load-to-chain latency.
