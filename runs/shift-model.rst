Clock gate model for the shift-mode sessions
============================================

The run record Registers behind clock gates in the shift mode found that, with scan_en held at
1, the timer leaves every register behind one of the kit's clock gates without a rising clock,
and left open a model of the gate for the project's own shift-mode sessions. This record
describes that model, which sessions read it, what it changed on the layouts of release 1.2,
and a correction to the earlier record: the flow's own timer, which flat timing uses, was never
affected.

Which timers drop the arc
-------------------------

A one-gate netlist (ICGx1 driving one SDFH flip-flop, the kit's RVT SS library, a 1 ns clock)
was timed in OpenSTA 3.1.0 before and after ``set_case_analysis 1`` on SE. Before, the three
arcs from CLK to GCLK are all in use. After, ``report_edges`` gives::

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 14.50:15.35
     v -> v 14.65:15.34
   CLK -> GCLK combinational
     Disabled by constant
     Condition: !ENA*!SE
     v -> v 14.65:15.34
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 14.40:15.08

and ``report_checks -to u_f/D`` gives ``No paths found``. The arc without a condition, the only
one with a rising edge, is disabled once a conditional arc between the same pins is known to be
true.

The flow's timer, which runs flat timing, does not do that. On the partition's hand-off netlist
with the kit's Liberty and the committed shift constraints, ``report_arrival`` at
``u_fifo.u_write.g_entry[11].word[55]$_DFF_P_/CLK`` gave ``(clk_tm ^) r 131.95:166.26``, and
the SI pin of that register had a hold check (+38.9 ps, without parasitics). Flat timing in the
shift mode at SS with the kit's Liberty (below) found a rising clock at all 67,248 flops. The
earlier record's line that flat timing in the shift mode leaves these registers out was
reasoned and not queried; this run shows it was wrong. The sessions that were affected are
those that run in OpenSTA 3.1.0: the hand-off constraints of the shift mode, the hand-off
check's shift sessions, and the shift coverage check.

The model
---------

``flow/common/shift_liberty.py`` writes a run-time copy of each sequential library (RVT, LVT and
SLVT at SS, TT and FF) into ``build/models/shift``; nothing of it is committed. In the timing
group of pin GCLK of each clock gate cell (ICG*, ten cells a library) it leaves out the two
lines ``when : "(ENA) + (!ENA * SE)";`` and ``sdf_cond : "(ENA) | (~ENA & SE)";``, so that the
falling arc stands without a condition beside the arc that carries both edges. With SE at 1 the
condition is always true, so dropping it changes no arc that the mode uses; the rising edge takes
the arc without a condition, and the falling edge the later of the two (the first figures of their ``v -> v`` lines above
are 14.65 and 14.40 ps; only the falling edge, which no register uses, sees the difference). Nothing else
changes: the power groups and the pulse-width checks keep their conditions. The script fails
unless every clock gate cell of a library loses exactly those two lines, and it failed when
given its own output (``ICGx1_ASAP7_75t_R: 0 condition lines found``). On the one-gate netlist
the arc without a condition then stays in use with SE at 1, and the path to the flop is timed.

``make`` builds the copies ahead of the sessions that read them. Every session whose mode is
shift reads them in place of the kit's sequential libraries: flat timing, the hand-off
constraints, the hand-off check and the shift coverage check. The func mode and the flow read
the kit's libraries as before, so no layout, view or sign-off input changes. Sign-off times the
shift mode with its own copy of the libraries (earlier record).

Results on the layouts of release 1.2
-------------------------------------

All sessions below ran on the build of the release run of commit 9399dfa (run record Release run
of release 1.2), with the scripts of this change, on 2026-12-22.

Shift coverage (``make shift-coverage``), whose shift session now fails on any register without
a rising clock arrival, any port without a timed path, and any scan input without a setup and
hold check or with a negative slack in the shift mode:

=============  ======  ======================  ===========  =====================================
Level          Corner  Registers without a     Ports        Scan inputs timed in shift (worst
                       rising clock (kit's     untimed      hold, worst setup)
                       model before)
=============  ======  ======================  ===========  =====================================
emi_port       SS      0 of 7,998 (5,124)      0 (2)        7,992 of 7,992 (+28.4, +5,728.8 ps)
emi_port       FF      0 of 7,998 (5,124)      0 (2)        7,992 of 7,992 (+6.6, +5,857.3 ps)
sausalito_emi  SS      0 of 3,304 (1,116)      0 (396)      3,276 of 3,276 (+36.7, +7,594.8 ps)
sausalito_emi  FF      0 of 3,304 (1,116)      0 (396)      3,276 of 3,276 (+12.7, +7,764.6 ps)
=============  ======  ======================  ===========  =====================================

The func sessions gave the same scan-input figures as in the earlier record, with no register
or port left listed for them. ``shift coverage: 0 failed``.

Hand-off constraints of the shift mode: the reference registers are now found among all
registers, the gated ones included. The clk_core reference of every corner and the partition's
clk_tm reference moved; the top's clk_tm and clk_cfg references did not.

=============  ======  ========  =========================================================
Level          Corner  Clock     Reference register, early and late arrival (before)
=============  ======  ========  =========================================================
emi_port       SS      clk_core  ``u_staging.g_entry[3].entry_data[284]``, 313.5 and 372.0 ps
                                 (``u_crossbar.stage1_word[7]``, 317.4 and 369.4 ps)
emi_port       SS      clk_tm    ``u_fifo.u_write.g_entry[8].word[80]``, 176.2 and 216.3 ps
                                 (``u_fifo.u_write.issued[0]``, 177.8 and 209.4 ps)
emi_port       FF      clk_core  ``u_crossbar.stage2_data[261]``, 165.7 and 191.7 ps
                                 (``u_scoreboard.valid[56]``, 167.8 and 193.9 ps)
emi_port       FF      clk_tm    ``u_fifo.u_write.g_entry[8].word[2]``, 93.4 and 111.8 ps
                                 (``u_fifo.u_write.pin_data[74]``, 98.2 and 115.1 ps)
sausalito_emi  SS      clk_core  ``u_parser_input.g_entry[0].data[150]``, 551.3 and 639.7 ps
                                 (``u_telemetry.g_unit[3].u_unit.bypass_word[12]``, 552.8 and
                                 640.8 ps)
sausalito_emi  FF      clk_core  ``u_telemetry.access_word[48]``, 314.1 and 362.2 ps
                                 (``u_register_access.csr_read[12]``, 316.6 and 365.7 ps)
=============  ======  ========  =========================================================

At TT the partition's clk_core reference is ``u_registers.g_profile[1].occupancy_limit[0]``
(218.4 and 257.3 ps), its clk_tm reference ``u_fifo.u_write.g_entry[13].word[16]`` (122.5 and
148.7 ps), and the top's clk_core reference ``u_update_merge.update_sojourn[4]`` (397.9 and
459.3 ps). Each shift file now says in its head which model it was timed with, and the
hand-off's README tells the chip team to time the shift mode with such a model.

Hand-off check (``make handoff-check``): 0 failed. Its shift sessions now time the gated
registers; the figures that changed, hand-off constraints, in ps:

=============  ======  ===========  =========================  ==========================
Level          Corner  Figure       Flow's extraction          Sign-off's extraction
                                    (before, after)            (before, after)
=============  ======  ===========  =========================  ==========================
emi_port       SS      hold         +34.1, +28.4               +33.0, +27.9
emi_port       SS      hold_in      +44.5, +40.6               +42.4, +38.5
emi_port       SS      setup_out    +5,771.9, +5,778.4         +5,771.9, +5,778.8
emi_port       SS      hold_out     +102.9, +106.8             +99.7, +103.6
emi_port       TT      hold         +21.1, +16.1               +19.8, +16.2
emi_port       TT      hold_in      +27.4, +23.6               +25.8, +21.9
emi_port       TT      hold_out     +66.2, +70.0               +64.1, +67.9
emi_port       FF      hold         +10.0, +6.6                +9.9, +6.6
emi_port       FF      hold_in      +16.9, +14.9               +16.4, +14.3
emi_port       FF      setup_out    +5,866.3, +5,863.0         +5,864.7, +5,861.4
emi_port       FF      hold_out     +45.1, +47.2               +43.8, +45.8
sausalito_emi  SS      hold         +36.7, unchanged           +36.9, +35.9
sausalito_emi  SS      hold_in      +51.7, +51.1               unchanged
sausalito_emi  TT      hold         +25.0, +23.9               +24.9, +23.2
=============  ======  ===========  =========================  ==========================

The partition's worst shift hold at FF, +6.6 ps, ends at a gated register's SI pin, and is now
the same as the func mode's and sign-off's. The port figures moved by up to 6.9 ps with the reference registers (the partition's setup_out
at SS; TT's setup_out moved by 0.1 ps and is left out); every one stayed positive, and in each
session the committed constraints and the hand-off's gave the same figures within 1 ps on the
flow's extraction.

Flat timing: with the model, the shift sessions gave the same figures as before (setup +198.0 ps
at SS, hold +28.5 ps at SS and +6.6 ps at FF), since the flow's timer had timed these registers
all along. Its shift sessions now also judge that every flop has a rising clock arrival
(``clocked  pass  67248 of 67248 flops with a rising clock arrival`` at SS and FF). With the
kit's Liberty in place of the model the same line passed, as the flow's timer keeps the arc.
A first version of that line judged the count of unconstrained endpoints that ``check_setup
-unconstrained_endpoints`` printed, read with ``with_output_to_variable``. In the flow's timer
that command's messages bypass the variable: on the partition's shift session a plain
``check_setup -verbose`` printed a warning on two inputs to the log while the variable stayed
empty, so the line would have read zero whatever the count. (On the same session OpenSTA 3.1.0
counted 5,426 unconstrained endpoints with the kit's Liberty; the flow's timer, which clocks the
gated registers, has none there.) The line was replaced by the arrival at each flop; the sessions of
this record on the build of release 1.2 still carried it (``endpoints pass 0``), the release run
of release 1.3 does not.

Bad inputs
----------

* ``make shift-coverage`` with the shift sessions given the kit's libraries (``SHIFT_LIBS_SS``
  and ``SHIFT_LIBS_FF`` set to the corner's kit list on the command line): every shift session
  failed three lines, for example ``FAIL  registers  5124 of 7998 registers without a rising
  clock arrival``, ``FAIL  ports  2 ports without a timed path`` and ``FAIL  scan_in  2420 of
  7992 scan inputs timed for setup and hold in shift`` for the partition at SS, and ``1116 of
  3304``, ``396 ports`` and ``2027 of 3276`` at the top; ``shift coverage: 4 failed``, exit 2.
* Flat timing in the shift mode at SS with a copy of the constraints (``SDC_DIR``) that adds
  ``set_disable_timing`` on the clock gate ``u_port3/u_fifo.u_write.g_entry[11].u_gate.u_icg``:
  ``clocked  FAIL  67120 of 67248 flops with a rising clock arrival, not:
  u_port3/u_fifo.u_write.g_entry[11].word[0]$_DFF_P_/CLK``, ``flat timing shift_SS: 7 passed,
  1 failed``, exit 2.
* ``flow/common/shift_liberty.py`` given its own output: exit 1 with the message above.

What stays open
---------------

A chip team that times the hand-off's shift constraints in OpenSTA with the kit's Liberty as it
is gets the gated registers untimed; the hand-off's README says so and names the script.
