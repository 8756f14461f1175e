Run 12 repeated on a new machine, and the release run
=====================================================

Run 12's build folder was lost with its machine before ``signoff run --release`` on it had
ended, so run 13 repeats run 12 on the machine that replaced it: ``make signoff RECORD=1`` in a
clean clone of commit ``dac7c22``, with the locked copy beside it, started once at 09:39 on
eight threads and not restarted. The release run then judged run 13's databases. The SRAM
views are typical only, so every path through a macro, the power and the IR drop are
estimates.

The run
-------

``make`` ended with status 0 after 3 h 50 min (run 12: 2 h 41 min). The new machine is slower:
detailed routing took 2 h 05 min and 15 h 27 min of processor time, where run 12's took
1 h 16 min and 9 h 23 min, with a peak of 20.6 GB (run 12: 21.1 GB). The results are run 12's,
figure for figure:

- every stage report line that run 12's record quotes, from the scan swap (46,762 cells) to
  the extracted routed database (setup WNS +69.0 ps, hold WNS +4.9 ps, no slew or capacitance
  violations), the tree stage's two detour repeaters and its 134 balance buffers, and the
  1,097 hold buffers after the tree;
- detailed routing with 0 violations, and the ECO stage keeping the database as it was
  (``misses on the routed database: setup 0 hold 0 slew 0 capacitance 0``);
- ``runs/signoff.csv``, which ``record`` wrote again, is byte for byte the file of run 12;
- the project checks: four-state 288 samples, SLVT 15.75%, utilization 52.67%, scan flush
  through 9,305 flops in 8 chains, ``clk`` 333.6 and 61.4 ps at SS and 231.1 and 46.9 ps at FF,
  ``s_axi_aclk`` 284.4 and 1.9 ps at SS, SRAM clocks 80.5 to 97.2 ps ahead of the mean,
  accumulate loop +394.7 ps through 17 cells with 640 registers in the RTL, the synthesized
  netlist and the final database, load to chain 6 cycles;
- the hand-off manifest and its read-back (447 pins in the LEF and both Liberty models; OpenSTA
  on the netlist with each SPEF and SDC equal to the flow's slack on ``6_final``);
- the routed-layout picture, drawn again from ``6_final`` by ``flow/picture_dump.tcl`` and
  ``flow/picture.py`` (now ``make picture-final``), is byte for byte ``12-release.png``;
- ``make congestion``, run beside the release run on two threads: the same table, no overflow
  on any layer, and a map byte for byte ``12-congestion.png``.

``signoff run -j 8 --record`` inside ``make``::

    SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run
---------------

``signoff run signoff/vpu.toml --release -j 8`` in the same clone, on run 13's databases,
started at 13:28 and ended at 14:18 (50 min)::

    PASS  mutants      2 of 2 items passed, 2994 s
            note: survivor 106 (control): rtl/vpu_rf.sv:350: u_rf.g_bank[0].write_valid_q stuck at 1
            note: survivor 109 (control): rtl/vpu_rf.sv:374: u_rf.g_bank[3].u_bank.read stuck at 1
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mac_busy_pct=100 bench_load_chain_cycles=6 synth_cells=46762 die_area_um2=21435 core_area_um2=20801 cell_area_um2=7715.9 wire_length_um=4.1889e+05 power_mw=58.705 period_ns=1.25 setup_slack_ns=0.06898 hold_slack_ns=0.004873 timed_endpoints=39546 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the clean run passed again under the release bars, and ``record`` compared
``runs/signoff.csv`` with the run (16 items). The two surviving control mutants are those of
runs 07 to 12 (see the README's open items). Commit ``dac7c22`` is release 1.0, tagged ``v1.0``.

Not run or not checked
----------------------

- ``make port-margins`` was not run again on run 13; the port margins in the README are run
  12's.
- The SRAM figures rest on the typical-only views.
