Inhambane-VPU interface
=======================

The VPU is a four-thread vector execution cluster. Its ports, op word, registers and the
outcome of every pair of requests that can meet on one address or resource are given here,
completely enough to verify the block from its ports.

Data formats
------------

An element is a complex value in Q1.15. Bits [15:0] hold the real part (I) and bits [31:16]
the imaginary part (Q), both in two's complement. A vector holds 16 elements. A beat is 64
bits and holds two elements: bits [31:0] are the even element and bits [63:32] the odd one.
Beat ``b`` of a vector holds elements ``2b`` and ``2b+1``.

The data memory holds 1,024 words of 64 bits (8 KB). An element address is 11 bits wide.
Element address ``a`` lies in word ``a[10:1]``, in bits [31:0] when ``a[0]`` is 0 and in bits
[63:32] when it is 1. All address arithmetic wraps modulo 2,048 elements. Fill and drain
addresses are word addresses.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - core reset, synchronous to ``clk``, active low
   * - ``s_axi_aclk``
     - in
     - AXI clock, ``clk`` divided by two; every rising edge coincides with a rising edge of ``clk``
   * - ``s_axi_aresetn``
     - in
     - AXI reset, synchronous to ``s_axi_aclk``, active low

Every input is registered at the block boundary and every output comes from a register.
There is no combinational path from an input port to an output port.

Ports
-----

Op input (west edge, ``clk``):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``op_valid``
     - 1
     - in
     - an op word is offered
   * - ``op_ready``
     - 1
     - out
     - the VPU accepts the op word in this cycle
   * - ``op_data``
     - 96
     - in
     - op word, see `Op word`_

An op is transferred in a cycle with ``op_valid`` and ``op_ready`` both high. ``op_ready``
comes from a register and does not depend on ``op_valid`` or ``op_data`` in the same cycle.
Ops are accepted in order into a one-entry input buffer and then into one four-entry queue per
thread. When the queue of the thread of the op in the input buffer is full, acceptance stops
for every thread until that queue has room. A thread's queue holds four ops, its staged head op
included, so with issue stopped five ops of one thread, or 17 of four threads, are accepted.

Scalar return (west edge, ``clk``):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``ret_valid``
     - 1
     - out
     - a return beat is offered
   * - ``ret_ready``
     - 1
     - in
     - the front end takes the beat in this cycle
   * - ``ret_thread``
     - 2
     - out
     - thread of the op that produced the beat
   * - ``ret_data``
     - 64
     - out
     - one beat, two rounded complex results

Returns come only from the accumulator read-out ops ``ACCRET`` and ``ACCRETS``. The returns of
one thread leave in that thread's op order. ``ret_valid``, ``ret_thread`` and ``ret_data`` hold
until the beat is taken. The return FIFO holds 8 beats, the beat offered on the port included.
An op that returns a beat does not issue until a return credit is free, so eight such ops can
issue while ``ret_ready`` is low, and ``ret_ready`` held low then stops the next one at issue
and never stalls a started pipe.

A beat enters the return FIFO in ``I+7`` for an op granted in ``I``. When the FIFO is empty and
the port is free, the beat is offered on ``ret_valid`` from ``I+8``. On an idle block with
``ret_ready`` high, an ``ACCRET`` or ``ACCRETS`` taken at edge ``k`` (the edge that samples
``op_valid`` and ``op_ready`` high) raises ``ret_valid`` at edge ``k+10``, so ``k+11`` is the
first edge that samples it high and takes the beat.

Fill (north edge, ``clk``):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``fill_valid``
     - 1
     - in
     - a word write is offered
   * - ``fill_ready``
     - 1
     - out
     - the write is accepted in this cycle
   * - ``fill_addr``
     - 10
     - in
     - word address
   * - ``fill_data``
     - 64
     - in
     - word

Drain (north edge, ``clk``):

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``drain_req_valid``
     - 1
     - in
     - a word read is requested
   * - ``drain_req_ready``
     - 1
     - out
     - the request is accepted in this cycle
   * - ``drain_req_addr``
     - 10
     - in
     - word address
   * - ``drain_valid``
     - 1
     - out
     - a read word is offered
   * - ``drain_ready``
     - 1
     - in
     - the fabric takes the word in this cycle
   * - ``drain_data``
     - 64
     - out
     - word

Each accepted drain request is answered by exactly one word on ``drain_data``, in request
order. At most four requests are outstanding, and ``drain_req_ready`` is low while four
answers are pending or held.

AXI4-Lite slave (east edge, ``s_axi_aclk``): ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``. The port follows the AXI4-Lite
protocol with these limits:

- The port holds one write and one read at a time. It accepts the address and data of a
  write in any order or together, and raises ``s_axi_bvalid`` once the write has been
  performed. ``s_axi_awready`` and ``s_axi_wready`` stay low from the acceptance of a write
  until its response has been taken, and ``s_axi_arready`` likewise for a read.
- An access accepted at shared edge ``X`` (for a write, the later of its address and data) is
  performed in the core cycle that ends at edge ``X+2``.
- ``s_axi_wstrb`` selects the bytes written. Bits [1:0] of an address are ignored.
- Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). SLVERR answers an access to an
  address that holds no register, and an access that is still open when the AXI domain sees a
  core reset (see `Resets`_). Read data is 0 with SLVERR.
- A write and a read that are both waiting are performed in the same core cycle, the write
  first, so the read returns the register as the write leaves it.

Scan (south edge): ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``. In functional
operation ``scan_en`` is held at 0. The chains are inserted during implementation, and the
RTL ties ``scan_out`` to 0.

Op word
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - [95:94]
     - ``thread``
     - hardware thread, 0 to 3
   * - [93:88]
     - ``opcode``
     - see `Opcodes`_
   * - [87:85]
     - ``vd``
     - destination vector register
   * - [84:82]
     - ``vs1``
     - first source vector register
   * - [81:79]
     - ``vs2``
     - second source vector register
   * - [78]
     - ``mask_en``
     - 1: elements whose bit in the selected mask register is 0 are masked off
   * - [77]
     - ``mask_sel``
     - mask register, M0 or M1
   * - [76:64]
     - reserved
     - ignored
   * - [63:0]
     - ``scalar``
     - scalar operand of the opcode

Each thread has eight vector registers v0 to v7, a vector length register VL (1 to 16, reset
value 16) and two 16-bit mask registers M0 and M1 (reset value ``16'hFFFF``). Bit ``e`` of a
mask register belongs to element ``e``.

An op acts on elements 0 to VL-1. Element ``e`` is enabled when ``e < VL`` and either
``mask_en`` is 0 or bit ``e`` of the selected mask register is 1. A disabled element is not
written in a destination register or in memory and adds nothing to an accumulator. VL and
the mask are read when the op issues, so an op is not affected by a later ``SETVL`` or
``SETMASK`` of its thread.

Ops of one thread take effect in their op order: every result, memory word, accumulator and
return is as if each op of the thread completed before the next one started. Ops of different
threads share only the data memory and the return port. Their order on one memory word is
the order in which they issue (see `Requests that meet`_). The order in which ops of different
threads issue is free, but no thread's traffic keeps another thread's op out for good. The
Inhambane-VPU microarchitecture note, section Issue, gives the bound on the wait.

Opcodes
-------

In the table, ``s`` is the 64-bit scalar field, ``sat16`` saturates to the range -32768 to
32767, and ``rnd(x, k)`` is ``floor((x + 2^(k-1)) / 2^k)``, that is rounding half up, with
``rnd(x, 0) = x``. Complex products are exact:
``re = a.re*b.re - a.im*b.im`` and ``im = a.re*b.im + a.im*b.re`` with 33-bit results, and the
conjugate forms use ``-b.im`` in place of ``b.im``, exactly, so that the conjugate of -32768
is +32768 inside the product. Fields that an opcode does not use are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - pipe
     - operation
   * - 0x01
     - ``SETVL``
     - issue
     - VL = ``s[3:0] + 1``
   * - 0x02
     - ``SETMASK``
     - issue
     - M[``mask_sel``] = ``s[15:0]``. ``mask_en`` is ignored.
   * - 0x10
     - ``VADD``
     - ALU
     - vd[e] = vs1[e] + vs2[e], each part ``sat16``
   * - 0x11
     - ``VSUB``
     - ALU
     - vd[e] = vs1[e] - vs2[e], each part ``sat16``
   * - 0x12
     - ``VCONJ``
     - ALU
     - vd[e] = (vs1[e].re, ``sat16(-vs1[e].im)``)
   * - 0x13
     - ``VSPLAT``
     - ALU
     - vd[e] = ``s[31:0]`` as an element
   * - 0x14
     - ``VSHR``
     - ALU
     - vd[e] = each part of vs1[e] as ``rnd(x, s[3:0])``
   * - 0x15
     - ``VCMPLT``
     - ALU
     - M[``vd`` bit 0] bit e = 1 when e is enabled and vs1[e].re < vs2[e].re, else 0
   * - 0x16
     - ``VCMPEQ``
     - ALU
     - M[``vd`` bit 0] bit e = 1 when e is enabled and vs1[e] = vs2[e] (both parts), else 0
   * - 0x17
     - ``VPERM``
     - ALU
     - vd[e] = vs1[``s[4e+3:4e]``], where a source element at or beyond VL reads as 0
   * - 0x20
     - ``VMUL``
     - MAC
     - vd[e] = ``sat16(rnd(p, 15))`` of each part of p = vs1[e] * vs2[e]
   * - 0x21
     - ``VMULC``
     - MAC
     - as ``VMUL`` with p = vs1[e] * conj(vs2[e])
   * - 0x22
     - ``VMAC``
     - MAC
     - ACC_E += vs1[e] * vs2[e] for even e, ACC_O for odd e
   * - 0x23
     - ``VMACC``
     - MAC
     - as ``VMAC`` with vs1[e] * conj(vs2[e])
   * - 0x24
     - ``VMACZ``
     - MAC
     - as ``VMAC``, with both accumulators of the thread set to 0 first
   * - 0x25
     - ``VMACCZ``
     - MAC
     - as ``VMACC``, with both accumulators of the thread set to 0 first
   * - 0x28
     - ``ACCRET``
     - MAC
     - return beat {R(ACC_O), R(ACC_E)} on the return port
   * - 0x29
     - ``ACCRETS``
     - MAC
     - return beat {0, R(ACC_E + ACC_O)} on the return port
   * - 0x2A
     - ``ACCWR``
     - MAC
     - vd beat ``s[2:0]`` = {R(ACC_O), R(ACC_E)}
   * - 0x2B
     - ``ACCWRS``
     - MAC
     - vd beat ``s[2:0]`` = {0, R(ACC_E + ACC_O)}
   * - 0x30
     - ``VLD``
     - LSU
     - vd[e] = mem[base + e]
   * - 0x31
     - ``VLDS``
     - LSU
     - vd[e] = mem[base + e * stride]
   * - 0x32
     - ``VLDX``
     - LSU
     - vd[e] = mem[base + vs2[e].re[10:0]]
   * - 0x34
     - ``VST``
     - LSU
     - mem[base + e] = vs1[e]
   * - 0x35
     - ``VSTS``
     - LSU
     - mem[base + e * stride] = vs1[e]
   * - 0x36
     - ``VSTX``
     - LSU
     - mem[base + vs2[e].re[10:0]] = vs1[e]

For the LSU ops, ``base`` is ``s[10:0]`` and ``stride`` is ``s[26:16]``, both element
addresses, unsigned, with sums wrapping modulo 2,048. A strided or indexed store whose enabled
elements share an address leaves the element with the highest index in memory. ``VPERM`` reads
its source elements below VL whatever their mask bits, and reads the whole source before it
writes, so ``vd`` may equal ``vs1``.

Accumulators
~~~~~~~~~~~~

Each thread has two complex accumulators, ACC_E for even elements and ACC_O for odd elements,
each with a 40-bit real and a 40-bit imaginary part. Sums wrap in 40 bits. The accumulators
reset to 0. A product of an enabled element is added to the accumulator of its element's
parity. ``VMACZ`` and ``VMACCZ`` clear both accumulators of the thread even when every
element is disabled. The read-out ops ignore VL and the masks.

Read-out ``R(x)`` takes a 40-bit two's complement value, adds ``2^14`` in 41 bits, shifts
right by 15 and saturates to 16 bits, for each part separately. For ``ACCRETS`` and ``ACCWRS``
the two accumulators are first added in 40 bits, with wrap, and ``R`` is applied to the sum.
The 41-bit rounding add makes the largest positive sum saturate to 32767, never wrap to a
negative value. For example, a part equal to ``2^39 - 1`` reads out as 32767 and ``-2^39`` as
-32768.

Illegal ops
~~~~~~~~~~~

An op with an opcode that is not in the table is dropped at issue. Granted in cycle ``I``, it
sets ``ERROR.ILLEGAL_OP`` at the end of cycle ``I+1``, and it records its thread in
``ERROR.THREAD`` when that bit is 0 at the start of ``I+1`` or is cleared in ``I+1``.

Control registers
-----------------

The registers are 32 bits wide at word addresses on the AXI port. They live in the core
clock domain. Fields not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x3
     - [0] ``RUN``: issue is enabled. A write of ``RUN`` reaches issue two core cycles after
       the cycle in which the core performs it, and always before the write's response.
       [1] ``COUNT_EN``: the performance counters count.
       [2] ``COUNT_CLEAR``: writing 1 sets every performance counter to 0 at the end of the
       cycle in which the write is performed, so an event of that cycle is not counted; reads as 0.
       ``CHAIN_LATENCY`` keeps its value.
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``IDLE``: no op is in the input buffer, a queue or a pipe, and the return FIFO is
       empty. [7:4] ``QUEUED``: thread t has an op in its queue. An op in the input buffer does
       not count. [8] ``MAC_BUSY``, [9] ``ALU_BUSY``,
       [10] ``LSU_BUSY``: the pipe holds an op.
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0x0
     - [0] ``ILLEGAL_OP``, write 1 to clear. [5:4] ``THREAD``, read only: thread of the
       first illegal op since ``ILLEGAL_OP`` was last 0 or cleared, and 0 while ``ILLEGAL_OP``
       is 0.
   * - 0x00C
     - ``FILL_LIMIT``
     - RW
     - 0x10
     - [7:0] cycles that a fill or drain request may wait for a bank before the next LSU op
       is held back one issue slot. 0 holds the next LSU op back whenever a request waits.
   * - 0x010
     - ``CYCLES``
     - RO
     - 0x0
     - cycles counted while ``COUNT_EN`` is 1
   * - 0x014
     - ``MAC_BEATS``
     - RO
     - 0x0
     - cycles in which a ``VMUL``, ``VMULC`` or multiply-accumulate beat enters the MAC pipe
   * - 0x018
     - ``ALU_BEATS``
     - RO
     - 0x0
     - cycles in which a beat enters the ALU pipe
   * - 0x01C
     - ``LSU_BUSY``
     - RO
     - 0x0
     - cycles in which the LSU holds a started op
   * - 0x020
     - ``OPS``
     - RO
     - 0x0
     - ops issued, ``SETVL`` and ``SETMASK`` included. Illegal ops are not counted.
   * - 0x024
     - ``STALLS``
     - RO
     - 0x0
     - cycles in which some thread has an op in its queue, as for ``QUEUED``, and none issues.
       A cycle in which an illegal op is dropped counts.
   * - 0x028
     - ``CHAIN_LATENCY``
     - RO
     - 0x0
     - [4:0] load-to-chain latency of the most recent op chained to a load, see
       `Load to chain`_
   * - 0x03C
     - ``ID``
     - RO
     - 0x56505501
     - block identifier and version

The counters are 32 bits wide and wrap. They count in the same cycles whether or not a
counter is being read. A read returns a counter's value at the start of the core cycle in
which it is performed, or 0 when a ``COUNT_CLEAR`` is performed in that cycle, so a ``CYCLES``
read performed n cycles after the cycle of a ``COUNT_CLEAR`` returns n - 1. Every counter takes
its event in the event's own cycle: an op issued, or a stalled cycle, in core cycle n is counted
at the end of cycle n, so a read performed in cycle n + 1 includes it, and a ``COUNT_CLEAR`` in
cycle n + 1 clears it after it was counted.
The MAC busy share of a workload is ``100 * MAC_BEATS / CYCLES`` over a window that starts
with a ``COUNT_CLEAR``. With one MAC lane a beat takes two cycles in the
pipe and counts in both.

Load to chain
~~~~~~~~~~~~~

A consumer op is chained to a producer when it issues while the producer still writes one of
its sources, and takes the producer's beats as they are produced. The load-to-chain latency is
the number of ``clk`` edges from the edge at which the load issues to the edge at which the
first beat of the load enters the consumer's operand register. For a unit-stride load it is 6
when the consumer issues at the earliest cycle, 3 cycles after the load, and grows by one for
each cycle that the consumer issues later while still chained. It must not exceed 8 when the
consumer meets no bank conflict, that is when its own result is written to a bank other than
the load's. A consumer that writes the load's bank waits for free write slots in that bank and
can chain later, with a latency up to 12 for a load of 16 elements.
``CHAIN_LATENCY`` holds the figure of the most recent consumer chained to a load.

Resets
------

Both resets are synchronous and active low, and either can be asserted alone.

``rst_n`` is registered at its pin and then fanned out through one more register stage. When
``rst_n`` is sampled low at edge ``k``:

- ``op_ready``, ``fill_ready`` and ``drain_req_ready`` are low, and ``ret_valid`` and
  ``drain_valid`` are low, from edge ``k`` on;
- the core state (queues, pipes, register-file sequencing, accumulators, masks and VL) takes
  its reset value at edge ``k+2`` and holds it while ``rst_n`` stays low;
- the control registers and counters reset in step with the AXI port, as given below;
- the vector registers and the data memory keep their contents but are not defined for
  verification after a reset;
- ops and drain requests accepted before edge ``k`` and not completed are lost, and so are
  pending return beats and drain answers.

When ``rst_n`` is sampled high again at edge ``m``, the readies may rise from edge ``m+2`` on.
An op, fill or drain request offered in the first cycle after the reset is held by its valid
until the ready rises, and is then accepted normally.

``s_axi_aresetn`` resets the AXI domain alone. The core keeps running, and its control
registers keep their values. A transaction that the AXI port has accepted and not yet answered
gets no response. A write whose address and data were both accepted at or before the edge that
samples ``s_axi_aresetn`` low is still performed. A write with only its address or only its data
accepted is not.

While ``s_axi_aresetn`` is asserted, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low.

The AXI domain sees a core reset at edge ``E``, the first ``s_axi_aclk`` edge at or after ``k``.
At a shared edge it takes the ``rst_n`` pin itself, and the core holds a request from edge ``k``
until the AXI domain has taken it, so that a low pulse of any length in either phase is seen.
With ``m`` the edge that samples ``rst_n`` high again and ``F`` the first ``s_axi_aclk`` edge
after ``m``:

- ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from edge ``E`` on and may
  rise again from edge ``F``;
- an access accepted at edge ``E`` or before and not answered before ``E`` is still performed,
  at edge ``E+2`` at the latest, and is answered with SLVERR, read data 0, when
  ``s_axi_aresetn`` is high;
- a response already offered before ``E`` is kept;
- the control registers and counters take their reset value at edge ``E+3`` and hold it through
  edge ``F+1``, so no access acts on them while they are in reset;
- the first access accepted afterwards, at edge ``F+2`` at the earliest, is performed at edge
  ``F+4`` on the reset values.

Whether a write answered with SLVERR took effect does not matter, because the control registers
reset after it. A write answered with OKAY was performed. For a pulse of one ``clk`` cycle
sampled at a shared edge ``k``, the readies are low from ``k`` to ``k+2`` and the control
registers reset at edge ``k+3``. For one sampled at the edge between, the readies are low from
``k+1`` to ``k+3`` and the control registers reset at edge ``k+4``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two ops of one thread on one vector register, accumulator, mask or VL
     - op order: the later op sees the earlier op's result, and the later write stays
   * - vector store and fill on one word
     - the data memory performs them in bank-access order. In one cycle the LSU takes the bank
       first, so the fill's word stays. A fill never enters a read-modify-write, whose word is
       locked from its read to its write.
   * - vector load and fill on one word
     - bank-access order. In one cycle the LSU takes the bank first, so the load sees the old
       word and the fill writes in a later cycle.
   * - drain and vector store on one word
     - bank-access order. In one cycle the store takes the bank first and the drain returns
       the stored word. A drain never enters a read-modify-write's locked word.
   * - drain and vector load on one word
     - both read the same word, in either order
   * - fill and drain on one word
     - fills and drains of one word take effect in the order in which the ports accept them,
       the fill first when both are accepted in one cycle
   * - ops of two threads on one memory word
     - issue order. The LSU performs one op at a time and never reorders them.
   * - two AXI writes to one register
     - AXI order; the port holds one write at a time
   * - AXI write and read waiting together
     - the write is performed first
   * - ``ERROR`` write-one-to-clear and a new illegal op in one cycle
     - the new error stays set, and ``THREAD`` takes the new op's thread
   * - ``COUNT_CLEAR`` and a counted event in one cycle
     - the counter is 0 afterwards. An event of the cycle before is counted ahead of the clear.
   * - AXI transfer and core reset
     - see `Resets`_

A store that writes one word more than once (repeated indices, or a stride of 0 or 1,024)
writes each element alone, so a fill or drain on that word can fall between two of its
element writes. Each element write is atomic, and nothing enters a read-modify-write.

Fill and drain requests take the data banks in the cycles that the LSU does not use. When a
fill or drain request has waited ``FILL_LIMIT`` cycles, the next LSU op is held at issue for
one cycle so that the request is granted. A request that follows a request of the other port on
its word waits until that one is granted. A started LSU op is never held or pre-empted.
