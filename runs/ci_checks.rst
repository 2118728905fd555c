CI checks on broken inputs
==========================

``make ci`` runs three checks of the project's own beside the sign-off
steps. These are the guards on the global placement (``flow/check_global.tcl``),
the equivalence proof of the placed netlist against the RTL (``ci-equiv``)
and the floorplan check of the placed DEF (``scripts/check_floorplan.py``).
Each was run on a copy of a good input with one fault put in, and each
failed. The good inputs came from a ``make ci`` run in ``build/ci``. The
broken copies lie under ``build/ci_checks``, which is not kept.

=========================================  ===================  ==========================================  =========
Fault                                      Check                Result                                      Exit code
=========================================  ===================  ==========================================  =========
SDC names a port that the design lacks     global placement     SDC read stops at the line                  2 (make)
Output port without an output delay        global placement     FAIL constraints                            2 (make)
Macro 1.08 um below the core               global placement     FAIL outside the core, pins off tracks      2 (make)
Macro moved onto its neighbour             global placement     FAIL overlap, endcaps under the macro       2 (make)
Supply pin of one flop on no net           global placement     FAIL supply                                 2 (make)
Inverter on ``hrdata[0]`` made a buffer    equivalence          FAIL, not equivalent                        2 (make)
AND2 in the datapath made an OR2           equivalence          FAIL, not equivalent                        2 (make)
``llr_valid`` moved to the north edge      floorplan            FAIL                                        1
=========================================  ===================  ==========================================  =========

Make ends with exit code 2 whenever a recipe fails. The equivalence recipe
itself exits 1 on every outcome but a proof, and the floorplan check exits 1
on any miss.

Global placement guards
-----------------------

Each guard was run through the Makefile's rule for ``5_global.def``, with
``-o`` so that the database given is taken as it stands.

SDC naming a missing port
~~~~~~~~~~~~~~~~~~~~~~~~~

In a copy of the project, line 86 of ``constraints/lipari_demap.sdc`` lists a
port ``llr_last`` among the LLR outputs, which the design lacks. The other
patterns on that line still match, so a plain SDC read would only warn and
time the rest.

::

    cd build/ci_checks/sdc_missing_port
    make FLOW_DIR=flow_db -o flow_db/5_global.odb flow_db/5_global.def

::

    check_global -> flow_db/5_global.def
    The error arose in constraints/lipari_demap.sdc, line 86.
    Error: func.sdc, 6 get_ports {llr_valid llr_data[*] llr_sof llr_eof llr_last llr_modcod[*]}: [WARNING STA-0366] port 'llr_last' not found.
    make: *** [Makefile:165: flow_db/5_global.def] Error 1

Exit code 2. No DEF or netlist was written.

Output port without an output delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a second copy, ``hresp`` is dropped from ``bus_outputs`` on line 98 of
``constraints/lipari_demap.sdc``, so the port has no output delay.

::

    cd build/ci_checks/sdc_unconstrained
    make FLOW_DIR=flow_db -o flow_db/5_global.odb flow_db/5_global.def

::

    FAIL  constraints: check_setup found gaps (4 lines in the log)
          Warning: There is 1 output port missing set_output_delay.
            hresp
          Warning: There is 1 unconstrained endpoint.
            hresp
    PASS  macros: all 24 found
    ...
    Error: check_global.tcl, 214 1 checks failed on the global placement, see flow_db/reports/5_global_checks.rpt
    make: *** [Makefile:165: flow_db/5_global.def] Error 1

Exit code 2.

Macro below the core
~~~~~~~~~~~~~~~~~~~~

In a copy of ``5_global.odb``, bank 11 of the south band is lowered by
1.08 um, so that it reaches below the core's south edge.

::

    make FLOW_DIR=build/ci_checks/macro_off_core -o build/ci_checks/macro_off_core/5_global.odb \
        build/ci_checks/macro_off_core/5_global.def

::

    FAIL  macro u_buffers.g_band\[1\].g_bank\[11\].u_bank.u_macro lies outside the core
    FAIL  macro u_buffers.g_band\[1\].g_bank\[11\].u_bank.u_macro has 267 pin shapes off the tracks of their layer
    PASS  placement: no fault names a macro, tap or endcap
    PASS  supply: every supply pin is on its supply net
    FAIL  supply: VDD is not one connected grid (PSM-0069)
    FAIL  supply: VSS is not one connected grid (PSM-0069)
    Error: check_global.tcl, 214 4 checks failed on the global placement, see build/ci_checks/macro_off_core/reports/5_global_checks.rpt

Exit code 2. The lowered macro also left the straps above its supply pins.

Overlapping macros
~~~~~~~~~~~~~~~~~~

In a copy of ``5_global.odb``, bank 1 of the south band is moved 15 um west,
onto bank 0.

::

    make FLOW_DIR=build/ci_checks/macro_overlap -o build/ci_checks/macro_overlap/5_global.odb \
        build/ci_checks/macro_overlap/5_global.def

::

    FAIL  macros u_buffers.g_band\[1\].g_bank\[0\].u_bank.u_macro and u_buffers.g_band\[1\].g_bank\[1\].u_bank.u_macro overlap
    FAIL  placement: Overlap_failures names PHY_EDGE_ROW_0_2_Left_4648
    ...
    FAIL  placement: 606 more faults name a macro, tap or endcap
    Error: check_global.tcl, 214 22 checks failed on the global placement, see build/ci_checks/macro_overlap/reports/5_global_checks.rpt

Exit code 2. The endcaps named are those of the rows under the moved bank.
The same fault gave the same failures at commit ``f438e40``, after the guard
learned to leave to detailed placement an overlap in which an unlegalized
movable cell lies over a tap or endcap.

Supply pin on no net
~~~~~~~~~~~~~~~~~~~~

In a copy of ``5_global.odb``, the VDD pin of one scan flop is taken off its
net. The grid itself stays whole, so only the pin check can see this.

::

    make FLOW_DIR=build/ci_checks/supply_open -o build/ci_checks/supply_open/5_global.odb \
        build/ci_checks/supply_open/5_global.def

::

    FAIL  supply: 1 supply pins on no supply net, first u_buffers.g_band\[0\].band_read_address\[0\]$_DFFE_PP_/VDD
    PASS  supply: VDD grid is connected
    PASS  supply: VSS grid is connected
    Error: check_global.tcl, 214 1 checks failed on the global placement, see build/ci_checks/supply_open/reports/5_global_checks.rpt

Exit code 2.

Equivalence
-----------

Both netlists are copies of ``build/ci/flow/5_global.v`` of commit
``b8d64c1`` with one cell changed, proved through ``ci-equiv`` with the CI's
reference, stages and job. That job takes an x of the RTL as a don't-care
(``tools/README.rst``); these runs show that it still finds a changed cell.
Earlier runs of this record, under the job that matched every x, gave the
same result for the first fault and no answer for the second.

Cell on an output changed
~~~~~~~~~~~~~~~~~~~~~~~~~

The inverter ``_092775_`` that drives ``hrdata[0]`` is made a BUFx2, which
inverts that bit of the read data.

::

    make ci-equiv CI_NETLIST=build/ci_checks/equiv_output/5_global.v CI_EQUIV_DIR=build/ci_checks/equiv_output/run

::

    diagnosis: suspect: _092775_ (BUFx2_ASAP7_75t_R) net hrdata[0]
    Verdict: NOT-EQUIVALENT (exit 1)
    equivalence: FAIL, not equivalent (exit 1)
    make: *** [Makefile:217: ci-equiv] Error 1

Exit code 2, after 309 s.

Cell in the datapath changed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AND2 ``_066689_`` is made an OR2 of the same drive.

::

    make ci-equiv CI_NETLIST=build/ci_checks/equiv_gate/5_global.v CI_EQUIV_DIR=build/ci_checks/equiv_gate/run

::

    Verdict: NOT-EQUIVALENT (exit 1)
    equivalence: FAIL, not equivalent (exit 1)
    make: *** [Makefile:217: ci-equiv] Error 1

Exit code 2, after 494 s. The proof of the unchanged netlist takes about a
minute, so a fault costs the step several minutes more, and it fails.

Floorplan check
---------------

In a copy of ``build/ci/flow/6_placed.def``, the pin ``llr_valid`` is moved
from the east edge to the north edge, on M5.

::

    python3 scripts/check_floorplan.py build/ci_checks/pin_wrong_edge/6_placed.def --config flow/config.tcl

::

    die 359.586 x 225.720 um, utilization 53.6%, 16 chains over 8574 scan flops
    MISS  pin llr_valid on the north edge, expected east
    FAIL

Exit code 1.

Run time
--------

CI aims at 20 minutes (1,200 s). The runs below are ``.ci/run`` from a
clean clone with an empty HOME, on 6 threads (``CI_THREADS``), with the
function step's checks as listed. Times are in seconds.

========  =========================================  ===========================  ========  ====  =====  =====  =========  =====
Commit    Function step                              Beside it on the machine     function  flow  equiv  early  floorplan  total
========  =========================================  ===========================  ========  ====  =====  =====  =========  =====
e6f35c4   lock, design, bench, mutants               ECO sign-off, 8 threads      900       35    83     207    10         1,235
832b782   lock, design, bench, coverage, mutants     release sign-off, 8 threads  1,665     65    180    378    20         2,308
7094a4c   lock, design, bench, coverage, mutants     nothing                      1,688     54    99     276    14         2,131
========  =========================================  ===========================  ========  ====  =====  =====  =========  =====

On the idle machine (``7094a4c``) the function step's checks ended at 14 s
(design), 624 s (bench), 667 s (coverage) and 1,685 s (mutants), so the
mutant check that follows the coverage check takes most of the step. CI
then took 2,131 s, 931 s over the 20-minute aim. The function step took
900 s without the coverage check at ``e6f35c4``, with a sign-off beside it.
No run without the coverage check was made on the idle machine, so the
share of the difference that the coverage check causes is not measured.
