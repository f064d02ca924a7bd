Second whole sign-off run
=========================

The second whole run of ``signoff run signoff/skd.toml --record`` read a
clean checkout of commit cc6feac, with the layout that ``make gds`` built
from it, on four cores in 35 minutes. Its verdict was SIGNOFF PASS, with 28
checks passed and six that had nothing to judge. The figures it recorded
are in runs/signoff.csv.

========================================  ======  ============================================
Check                                     Result  Note
========================================  ======  ============================================
lock, design, size, structure,            pass
placement, grid, macros, equiv, lvs,
routing, parasitics, corners, slack,
clocks, electrical, sdc, constrained,
exceptions, power, ir, goals
bench, gatesim, rtl                       pass    11 bench runs on the RTL, and on the
                                                  synthesized and final netlists
coverage                                  pass    lines 650 of 650, branches 269 of 269,
                                                  four clamp points excluded
mutants                                   pass    26 of 30 over all modules, 20 of 20 in
                                                  control logic
crossings                                 pass    reset crossing closed, see below
drc                                       pass    98 of 486 windows, nothing beyond the
                                                  rules that stock blocks break
frozen, antenna, rebuilt, levels,         n/a     nothing listed, no antenna rules in the
faults, record                                    kit, and record written, not compared
========================================  ======  ============================================

Figures
-------

==================================  ==========================
Figure                              Value
==================================  ==========================
setup slack, func, SS               +22.7 ps
hold slack, func and shift, FF      +3.2 ps
hold slack, func, SS and TT         +19.8 ps, +10.2 ps
clock latency, SS                   231.4 ps
clock skew                          31.0 ps
port register skew, SS              18.9 ps (limit 37.0 ps)
clock-pin slew, TT                  28.0 ps (limit 60 ps)
power, workload at TT               72.1 mW, of it 19.8 mW
                                    for the twelve SRAMs
static drop, VDD and VSS            0.81%, 1.01% (limit 3%)
placed cells                        71,654
utilization                         63.5%
router violations                   0
wire length                         406,451 um
pixels a cycle, latency             1.0, 51 cycles
==================================  ==========================

Report lines
------------

::

  PASS  crossings    6 of 6 items passed, 265 s
          note: listed with a reason, and not verified: other/rst_n
  PASS  mutants      2 of 2 items passed, 2117 s
          note: survivor 11 (all): rtl/skd_reset_sync.sv:42: u_input_reset_sync.scan_mode_n stuck at 0
  PASS  rtl          7 of 7 items passed, 1233 s
          note: not a full proof: 2443 of 44400 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 2019 s
          note: 40430 markers lie in 15 rules that stock blocks break too, and are not judged
  SIGNOFF PASS skd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Diagnosis and what followed
---------------------------

The reset crossing of the first run was mended in two steps. The third
synchronizer stage without an asynchronous clear (commit 5f3d90f) brought
both edges of the control registers' reset onto a clock edge, but a partial
run on its layout still failed the crossing for 311 registers. Their data
took ``rst_n`` or ``ring_rst_n`` straight from the pin, because synthesis
built the scan-mode bypass as an ``OA222`` with the multiplexer's consensus
term, which stays sensitive to the pin with ``scan_mode`` held low. The
bypass is now an ``OAI22x1`` cell in the RTL (commit cc6feac), and the
crossing passes.

The ``other/rst_n`` entry of mode shift is listed with its reason and not
verified by the check, since scan mode bypasses the synchronizers.

Survivor 11 inverts the select of the bypass cell in the immediate-form
synchronizer of ``s_axis_tready``. With ``scan_mode`` low it adds the reset
pin itself to the synchronized reset, which asserts at the same moment,
since the pin clears both stages asynchronously, so the mutant acts as the
design does at every clock edge after reset. The other three survivors are
those of the verification plan.

The four-state reset check of the RTL then failed on the assertion of the
side channel at the first ``clk`` edge, where the core reset is still
unknown. The assertion now waits for a known reset (commit efed99c), which
changes no netlist.

Run from a clean checkout
-------------------------

``make signoff`` in a fresh clone of commit 165a995 with an empty build
folder rebuilt synthesis, the layout and the GDS, ran the whole sign-off and
then the project's own checks, in 48 minutes on eight threads for the flow
and four cores for sign-off. Sign-off gave SIGNOFF PASS with 29 checks
passed, the record check now among them: every figure equalled the one in
runs/signoff.csv. The layout was the same as that of cc6feac, and so were
all figures above. The own checks passed with the figures below.

========================================  =================================
Own check                                 Result
========================================  =================================
SLVT share of cells                       15.6% of 71,654 (at most 35%)
flip-flops behind a clock gate            96.5% of 14,233 (at least 90%)
scan flush                                16 chains, 0 of 128 bits wrong
                                          in each
four-state reset, RTL and final netlist   pass
idle and quarter load against full load   8.1% and 37.3% (at most 15% and
                                          40%)
floorplan and scan checks                 pass
========================================  =================================

Known weaknesses
----------------

The worst hold slack, +3.2 ps at FF with the 8 ps of uncertainty, lies on
scan stitches, where a ``QN`` drives the next flop's ``SI`` with no gate
between, across two gated branches of the tree. A trial layout built with
a hold margin of 10 ps in the flow (``HOLD_SLACK_MARGIN = 10``, variant
``hold10``, not kept) gave +3.9 ps in sign-off's slack check and +25.2 ps of
setup. The flow's own final report put the same path at +6.1 ps: the repair
runs before detailed routing, and the routed clock wires move the skew of
the two branches. More margin on these paths needs a hold ECO on the routed
database with sign-off's parasitics (``make eco`` with a larger
``ECO_HOLD_MARGIN``), which was not run, since every corner meets hold.
