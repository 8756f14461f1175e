Run 22: the first clean run with spare cells, stopped at global route by the FIRM spares
========================================================================================

Run 22 is ``make signoff RECORD=1`` in a clean clone of commit ``c44315d``, the first with the
spare cells and without the mirroring pass, on twelve threads. It ran through placement and the
clock tree and stopped in the global-route stage::

    [INFO FLW-0010] 3_4_placed: cells 47084, buffers 3127, SLVT 9.0%, utilization 53.25%, setup WNS 122.0 ps, ...
    [INFO FLW-0010] 4_1_cts: cells 49080, buffers 5123, SLVT 10.8%, utilization 54.48%, setup WNS 25.6 ps, TNS 0.0 ps, hold WNS 5.0 ps, ...
    [INFO FLW-0153] clock latency on the final route: 128 balance buffers out, 0 tree buffers resized; clk arrivals 253.6 to 333.2 ps
    [WARNING DPL-0011] Padding check failed (576).
    [ERROR DPL-0033] detailed placement checks failed.
    [ERROR FLW-0071] placement is not legal after global routing: DPL-0033

Cause
-----

The global-route stage pads every cell by one site on each side before its repairs, so that
repair buffers leave room for pin access. Every failing cell was a spare. The spares are
FIRM from the placement stage on, and they had been legalized without padding: the cells of a
cluster abutted each other, and some abutted a tap. The detailed placer moves only the cells
beside them, so neither pair could ever be padded. With the spares given no padding at global
route, 159 still failed, every one beside a LOCKED tap, whose own site of padding a FIRM
neighbour cannot leave free.

Fix
---

The placement stage legalizes the spares with one site of padding on each side, and the
global-route stage gives them no padding of their own (commit ``e08bb9e``). On run 22's
repaired placement, the padded legalization followed by the global-route stage's padding and
detailed placement gave a legal placement (``check_placement``), with setup +120.8 ps at
placement against +122.0 ps.
