Registers behind clock gates in the shift mode
==============================================

While the hand-off's reference registers were compared with sign-off's (run record Reference
registers of the hand-off constraints on sign-off's extraction), a timer session of the
partition's shift mode on the hand-off's files found no rising clk_tm arrival at
``u_fifo.u_write.g_entry[11].word[55]$_DFF_P_/CLK``, only a falling one (5172.1 to 5209.1 ps at
SS). This record finds the cause and its extent, and describes the check that now stands in
``make signoff``.

Cause
-----

The register banks that an enable writes are clocked through the clock gate wrapper, whose cell
is the kit's ICGx1 (Sausalito-EMI specification, section Clocks and modes: test enable on scan_en). Traced up from the
register in the shift mode at SS, every stage carries the clk_tm rise except the gate's output::

   clkbuf_0_clk_tm/Y                          (clk_tm ^) r 43.4:51.7     (clk_tm v) f 5044.2:5052.3
   clkbuf_leaf_0_clk_tm/Y                     (clk_tm ^) r 69.0:83.7     (clk_tm v) f 5071.6:5085.9
   u_fifo.u_write.g_entry[11].u_gate.u_icg/GCLK                          (clk_tm v) f 5098.3:5120.0

The kit's Liberty gives the gate three arcs from CLK to GCLK: a falling arc under the condition
``(ENA) + (!ENA * SE)``, a falling arc under ``(!ENA * !SE)``, and a rising arc with no
condition. The shift constraints hold scan_en at 1, as the mode requires, so the first
condition is true. The timer then uses the conditional arcs in place of the arc without a
condition, and no rising edge leaves the gate. In the func mode scan_en is 0, the condition
depends on ENA, the arc without a condition stays in use, and the same register has its rising
arrival (98.8 to 122.1 ps at GCLK).

Extent
------

``make shift-coverage`` on the hand-off of the run of commit 11ce589 (run release-5 in the run
table), at SS and FF, with the kit's Liberty:

=============  ==========================  ===============================================
Level          Registers with no rising    Ports with no timed path in the shift mode
               clock arrival in shift
=============  ==========================  ===============================================
emi_port       5,124 of 7,998              scan_out[1] and scan_out[2]
sausalito_emi  1,116 of 3,304              prs_data, prs_port and prs_tag (394), scan_in[48]
                                           and scan_in[49]
=============  ==========================  ===============================================

In the partition they are the FIFO's write entries (2,048) and read register (128), the staging
entries (2,020) and the configuration registers (928); at the top, the parser input's entries
(788) and the telemetry units' registers (328). Every one of them is behind a clock gate.
The ports are those whose only paths in the shift mode start or end at such a register.

Which sessions are affected
---------------------------

Only sessions that read the kit's Liberty as it is. The flow times the func mode alone.

* Sign-off's timing reads its own copy of each sequential Liberty, kept in its run folder, in
  which the condition ``(ENA) + (!ENA * SE)`` is left out of that arc (``diff`` of its copy of
  the RVT SS library against the kit's shows 10 lines, each with that condition left blank). Its
  shift-mode reports time the gated registers: the partition's ``timing/shift/SS/sta.tsv`` has
  as many slack rows as the func mode's (33,478), one of its setup paths at SS starts at
  ``u_fifo.u_write.g_entry[9].word[2]`` (+203.2 ps), and its worst hold at FF in the shift mode,
  +6.6 ps as in the func mode, ends at ``u_fifo.u_write.g_entry[14].word[73]$_DFF_P_/SI``.
* The project's own shift-mode sessions read the kit's Liberty: the shift sessions of flat
  timing, the hand-off constraints of the shift mode (whose reference registers are therefore
  found among the ungated registers only) and the hand-off check's shift sessions. In them the
  registers above and the ports in the table are not timed. By the same cause, flat timing in
  the shift mode can have no path from the registers that drive each partition's scan_out[1]
  and scan_out[2]; that was reasoned from the partition's figures and not queried in flat timing.
  (Later run, run record Clock gate model for the shift-mode sessions: this line is wrong. Flat
  timing runs in the flow's timer, which keeps the rising arc, and it found a rising clock at
  every flop with the kit's Liberty. The hand-off's shift constraints, the hand-off check's
  shift sessions and this check, which run in OpenSTA 3.1.0, were affected.)
* A chip team that times the hand-off's shift constraints with the kit's Liberty gets the same.

Check
-----

``make shift-coverage`` (``checks/shift_coverage.sh`` and ``checks/shift_coverage.tcl``, commit
c470ad5) runs on the hand-off's netlist and parasitics, at SS and FF, for each level:

* a shift session lists the registers with no rising clock arrival and the ports with no timed
  path, and fails if any such register is not behind a clock gate;
* a func session then fails unless every scan input (SI pin) of every scan register has a setup
  and a hold check with no negative slack, the listed registers among them, and unless every
  listed port is timed with no negative slack.

In the func mode the scan paths (from a register's output to the next SI pin) pass through the
same clock tree cells, with the rising arc without a condition at the gates, so their hold check
is the one the shift mode would make; setup in the func mode is at the functional periods, far
tighter than the shift period. On the hand-off of run release-5 it gave ``shift coverage: 0
failed``:

=============  ======  =================================  =====================================
Level          Corner  Scan inputs timed (worst hold,     Listed ports timed (worst setup,
                       worst setup)                       worst hold)
=============  ======  =================================  =====================================
emi_port       SS      7,992 of 7,992 (+28.4, +28.8 ps)   2 of 2 (+91.4, +142.7 ps)
emi_port       FF      7,992 of 7,992 (+6.6, +157.3 ps)   2 of 2 (+184.3, +64.6 ps)
sausalito_emi  SS      3,276 of 3,276 (+36.7, +109.6 ps)  396 of 396 (+121.9, +51.1 ps)
sausalito_emi  FF      3,276 of 3,276 (+12.7, +277.2 ps)  396 of 396 (+277.2, +22.1 ps)
=============  ======  =================================  =====================================

The release run of commit 9399dfa (run record Release run of release 1.2) ran the check in
``make signoff`` on its own hand-off and gave the same figures and ``shift coverage: 0 failed``.

Bad inputs, each on the partition at SS with a changed copy of the constraints (``SDC_DIR``):

* ``set_false_path -hold`` to the SI pin of ``u_fifo.u_write.g_entry[11].word[55]`` in the func
  mode: ``FAIL  scan_in  7991 of 7992 scan inputs timed for setup and hold ...; not timed:
  u_fifo.u_write.g_entry[11].word[55]$_DFF_P_/SI``;
* ``set_false_path`` to scan_out[1] in the func mode: ``FAIL  ports  1 of the 2 ports listed in
  shift timed with no negative slack ...; not: scan_out[1] (setup none ps, hold none ps)``;
* ``set_disable_timing`` on the clk_core root buffer in the shift mode: ``FAIL  gated  2651 of
  7775 registers without a rising clock arrival are not behind a clock gate`` and, in the func
  session, ``FAIL  listed  7772 of the 7775 registers listed in shift have a scan input``;
* the sessions started without the corner's library list in the environment: both failed with
  no last line.

Each ended with exit 1.

Closed later
------------

This record left open a model of the gate for the project's own shift-mode sessions. It was
written later (run record Clock gate model for the shift-mode sessions): the shift sessions now
read a run-time copy of the sequential libraries without the condition, time every register,
and this check's shift session fails on any register without a rising clock, any untimed port
and any untimed scan input, in place of the ``gated`` line above.
