Inhambane-VPU microarchitecture
===============================

This note fixes the cycle timing of the pipes and the signals between the units, so that
each unit can be built and tested alone. Cycle ``I`` is the cycle in which an op is granted
by issue. Its record is registered at the end of ``I`` and seen by the units in ``I+1``.

Register-file banks
-------------------

Register ``v`` of thread ``t`` lies in bank ``(v + t) mod 4`` at word ``{t, v[2], beat}``.
Each bank is a two-port macro with one read and one write per cycle.

A read slot is the cycle in which a bank's read address is presented from a register. The
word is out of the macro in the next cycle, passes the crossbar and is registered in the
pipe's operand register at the end of that cycle. A beat therefore enters its pipe's first
stage (S0) three cycles after its read slot.

Beat ``b`` of an op is read in slot ``I+2+r*b``, where ``r`` is the op's rate, and enters S0 in
``I+4+r*b``. When both sources of an op lie in one bank (``vs1 != vs2`` and
``vs1 = vs2 mod 4``), the bank arbiter reads ``vs1`` in slot ``I+2+2b`` and ``vs2`` in slot
``I+3+2b``, holds the first operand, and the beat enters S0 in ``I+5+2b``. Such an op runs at
rate 2 and every later time of the op is one cycle later (``d = 1``). An op with
``vs1 = vs2`` reads once and feeds both operands.

A write slot is the cycle in which a pipe's result bus carries a beat. The bank's write
register takes it at the end of that cycle and the macro writes it in the next cycle. Each
bank's read data passes a forwarding stage that compares the read address with three writes
in flight: the beat on the result bus, the write register and the write register one cycle
older. A read in the same cycle as the macro's write of that word therefore sees the new word.

Issue keeps a reservation table of read and write slots, 32 cycles deep, for each bank. An
op issues only when every slot that it needs is free, and marks them when it issues.

Pipe timing
-----------

``n`` is the op's number of beats, ``ceil(VL/2)``. ``L`` is the cycle offset of beat 0 on the
pipe's result bus.

.. list-table::
   :header-rows: 1

   * - ops
     - rate ``r``
     - result
     - chainable producer
   * - ``VADD``, ``VSUB``, ``VCONJ``, ``VSHR``, ``VSPLAT``
     - 1, or 2 with both sources in one bank
     - beat b at ``I+5+d+r*b``
     - when ``r = 1``
   * - ``VCMPLT``, ``VCMPEQ``
     - as above
     - mask written at the end of ``I+5+d+r*(n-1)``
     - no
   * - ``VPERM``
     - 1
     - beat b at ``I+13+b``
     - yes
   * - ``VMUL``, ``VMULC``, two lanes
     - 1, or 2 with both sources in one bank
     - beat b at ``I+7+d+r*b``
     - when ``r = 1``
   * - ``VMUL``, ``VMULC``, one lane
     - 2
     - beat b at ``I+8+d+2b``
     - no
   * - ``VMAC``, ``VMACC``, ``VMACZ``, ``VMACCZ``
     - as ``VMUL``
     - element accumulated at the end of S2, two cycles after it enters S0
     - no
   * - ``ACCWR``, ``ACCWRS``
     - no read
     - one beat at ``I+7``
     - no
   * - ``ACCRET``, ``ACCRETS``
     - no read
     - return beat into the return FIFO at ``I+7``
     - no
   * - ``VLD``
     - no read
     - beat b at ``I+6+b``
     - yes
   * - ``VLDS``
     - no read
     - beat b at ``I+6+b``, or ``I+7+2b`` when split
     - when not split
   * - ``VLDX``
     - index read at 2
     - beat b at ``I+9+2b``
     - no
   * - ``VST``
     - 1
     - no result
     - no
   * - ``VSTS``
     - 2, or 4 when split
     - no result
     - no
   * - ``VSTX``
     - 4
     - no result
     - no

A strided access is split when the two elements of a beat lie in one bank but in different
words. With ``a0 = base[0]`` and ``w = ((a0 + stride) >> 1) mod 1024``, a strided op is split
when ``w[1:0] = 0`` and ``w != 0``, for every beat alike, since ``2b * stride`` is even.

The pipes take new ops as follows.

- MAC multiplies: one op after another with no gap, ``r*n`` cycles apart.
- MAC read-out: one op a cycle, once the thread's last multiply-accumulate beat has been
  accumulated (issue at least ``r*n + d + 2`` cycles after that op's issue). ``ACCWR`` and
  ``ACCWRS`` wait while a ``VMUL`` or ``VMULC`` still has a beat to put on the result bus.
- ALU: ``r*n`` cycles after an element op or compare, ``8+n`` cycles after a permute.
- LSU: the next LSU op can issue the following number of cycles after an LSU op of ``n``
  beats (the figure at VL 16 in parentheses), or one cycle later when the LSU holds it back for
  a waiting fill or drain.

  - ``VLD`` and unsplit ``VLDS``: ``n``, at least 2 (8).
  - Split ``VLDS``: ``2n`` (16).
  - ``VLDX``: ``2n+2`` (18).
  - ``VST``: ``n+5`` at an even base and ``n+6`` at an odd base (13 and 14).
  - ``VSTS``: ``2n+4`` (20), or ``4n+4`` when split (36).
  - ``VSTX``: ``4n+4+d`` (36, or 37 with both sources in one bank).

Issue
-----

Each thread's head op is decoded into its own stage register, and issue grants at most one op
a cycle. An op can start when the hazards of its own thread are clear, its pipe takes a new op
as listed above, a return credit is free for ``ACCRET`` and ``ACCRETS``, and every slot that it
needs is free in the reservation tables. The grant goes to the first thread from the pointer
whose op can start, and the pointer then moves to the thread after it.

Skipping a thread whose op cannot start lets two other threads keep that op out for as long as
they stream, when each takes one of its resources just as the other frees one. For example,
thread 0 issues ``VADD`` of v0 and v1, which needs banks 0 and 1 and the ALU. Thread 1 streams
``VMAC`` of v3 and v2 (banks 0 and 3) and thread 2 streams ``VCONJ`` of v3 (bank 1). Each time
the ALU frees, thread 2 takes it again while bank 0 still holds reads of the running ``VMAC``.
We therefore bound the wait of a head op:

- A head op counts the cycles in which it is staged, ``RUN`` is 1 and the hazards of its own
  thread are clear. The count restarts with every op loaded into the stage.
- When the count reaches 64 and no other op is urgent, the op becomes the urgent op. Ops that
  reach the limit together become urgent in turn, from the thread after the last urgent one.
- The urgent op is registered with the banks that it reads or writes and with what else it waits
  for: the MAC pipe for a multiply, the ``VMUL`` and ``VMULC`` ops for ``ACCWR`` and ``ACCWRS``,
  the return credits for ``ACCRET`` and ``ACCRETS``, and otherwise the ALU or the LSU. From the
  next cycle no other thread starts an op that uses any of them, and the grant pointer stands at
  the urgent thread.
- The block lasts until the cycle after the urgent op's grant.

Once the block applies, nothing new is reserved in the urgent op's banks and nothing new enters
its pipe. Its slots are free once the reservations made before the block have passed, and its
pipe once the op in it has ended, so it starts within 30 cycles. The next urgent op follows
three cycles after that grant. A head op whose own hazards are clear therefore starts within
64 + 33 = 97 cycles when no other op is urgent, and within 64 + 4 x 33 = 196 cycles when the
ops of all three other threads reach the limit first. The bound does not hold for an op that
waits for the LSU's ready or for a return credit, which depend on the fill, drain and return
ports. Such a wait holds back only other threads' ops on the same banks and pipe, and none of
them is needed to raise the LSU's ready or to return a credit, so the block cannot deadlock. Only
one op is urgent at a time, so two urgent ops never hold each other back.

The limit must be longer than the waits of a busy but fair rotation, so that the rule does not
reorder the sustained workload. With one MAC lane a multiply-accumulate holds the MAC pipe for
16 cycles, so a MAC op that waits for the other three threads' multiplies waits 48 cycles, or 51
with both sources in one bank. 64 is the next power of two, and the counter has 7 bits.

The urgent decision and its claims are registered, so the grant path gains only one more term in
each thread's start condition. The pointer select acts on the priority order, which is ready
early from registers.

Chaining
--------

A consumer may issue while a producer still writes one of its sources when the producer is
chainable, its mask is disabled, its VL is at least the consumer's, and the consumer issues
no earlier than ``I_P + L_P - 3``. The consumer then reads beat ``b`` in its normal slot and
the bank's forwarding stage supplies the beat from the result bus, the write register or the
older write register, whichever holds it. At ``I_C = I_P + L_P - 3`` the beat is taken from the
result bus. A consumer that cannot chain waits until the producer's last beat has been on the
result bus. For a unit-stride load (``L = 6``) the earliest consumer issues at ``I+3`` and its
operand register takes beat 0 at the end of ``I+6``, six cycles after the load's issue.

MAC pipe
--------

S0 takes the operands and forms the partial products, S1 completes the 33-bit products, and
S2 is the accumulate stage. In S2 the beat's thread selects its accumulators, the product of
each enabled element is merged, the 40-bit carry-propagate add completes and the clear of the
first beat of ``VMACZ`` or ``VMACCZ`` is applied, all in one cycle. For ``VMUL`` S2 rounds and
saturates the product instead.

With two lanes, lane 0 takes the even element of a beat and lane 1 the odd one. With one lane,
a beat stays two cycles in S0 and the lane takes the even element and then the odd one.

Read-out takes three stages after the accumulate stage: R0 selects the thread's accumulators,
R1 adds the even and odd accumulators in 40 bits when the op sums them, and R2 adds the
rounding constant in 41 bits, shifts and saturates. The read-out shares the MAC result bus
with ``VMUL`` and does not take a beat slot from the multiply-accumulate stream.

LSU
---

The LSU runs one op at a time. A unit-stride load computes the beat's word address in
``I+1``, arbitrates the banks in ``I+2``, accesses them in ``I+3``, registers the macro output
in ``I+4`` and aligns the two elements in ``I+5``, so beat 0 is on the result bus in ``I+6``.
The vector LSU has priority in the data banks, and fill and drain take the remaining bank
cycles. A read-modify-write holds its bank for two cycles and locks its word from the read to
the write. Each fill and drain queue entry marks the entries of the other queue that hold its
word and were accepted before it, and is not granted until they are, so fills and drains of
one word keep their port order.

Unit interfaces
---------------

A start record goes from issue to the ALU and LSU in ``I+1``. Beats go from the crossbar to
every pipe in S0. Each pipe drives a result bus with a write tag, ``{bank[1:0], addr[5:0]}``,
and two element write enables.

.. list-table:: Beat into a pipe (S0)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``beat_valid``
     - 1
     - a beat enters S0
   * - ``beat_thread``
     - 2
     - thread
   * - ``beat_opcode``
     - 6
     - opcode
   * - ``beat_first``, ``beat_last``
     - 1, 1
     - first and last beat of the op
   * - ``beat_index``
     - 3
     - beat number
   * - ``beat_elem_en``
     - 2
     - element enables
   * - ``beat_wtag``
     - 8
     - destination bank and word for this beat
   * - ``beat_a``
     - 64
     - ``vs1`` beat
   * - ``beat_b``
     - 64
     - ``vs2`` beat, or ``{s[31:0], s[31:0]}`` for ``VSPLAT`` and ``VSHR``

.. list-table:: Start record to the ALU and LSU (``I+1``)
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``start_valid``
     - 1
     - an op for this pipe issued in ``I``
   * - ``start_thread``
     - 2
     - thread
   * - ``start_opcode``
     - 6
     - opcode
   * - ``start_vd``
     - 3
     - destination register
   * - ``start_vl``
     - 5
     - vector length, 1 to 16
   * - ``start_elem_en``
     - 16
     - element enables
   * - ``start_scalar``
     - 64
     - scalar field

.. list-table:: Result bus from a pipe
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``res_valid``
     - 1
     - a beat is written in this write slot
   * - ``res_wtag``
     - 8
     - ``{bank, addr}``
   * - ``res_we``
     - 2
     - element write enables
   * - ``res_data``
     - 64
     - beat
