.. ============================================================================
.. reset_timing.rst  Core reset assertion at the LLR port
.. ============================================================================

Core reset assertion at the LLR port
====================================

``rst_n`` clears the second stage of the core reset synchronizer
asynchronously. That stage's output drives the synchronous resets of the
core, among them that of the ``llr_valid`` register, through the reset tree.
The edge of ``clk`` from which ``llr_valid`` is certainly low therefore
follows from two bounds in the constraints, and from the clear arc of the
synchronizer's flip-flop between them:

* the wire from ``rst_n`` to the synchronizer, ``set_max_delay 1000
  -ignore_clock_latency`` in mode ``func``,
* the reset tree from the second stage, timed as a single-cycle ``clk`` path.

Run
---

The routed base of the release 1.2 build (a clean checkout of ``aa5e5c1``
on 8 threads, the build that the release sign-off judged) was loaded with
the slow libraries, ``final.spef`` and ``constraints/func.sdc`` with
propagated clocks, and reported with ``report_checks -from [get_ports
rst_n]``, ``report_checks -from`` the second stage ``-to`` the ``llr_valid``
register, and ``report_dcalc`` on the second stage's arcs. The lines that
decide are these::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset.stage2$_DFF_PN0_ (recovery check against rising-edge clock clk)
     400.0  640.3 ^ input external delay
       2.6  825.3 ^ u_core_reset.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)
    1000.0 1000.0   max_delay
      32.6 1032.6   library recovery time
           207.3   slack (MET)

    Startpoint: u_core_reset.stage2$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_drain.llr_valid$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
       1.0  231.6 ^ u_core_reset.stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
      92.6  324.2 v u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
       0.1  693.6 ^ u_drain.llr_valid$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)
           1147.7   data required time
           454.1   slack (MET)

    RESETN v -> QN ^   Delay = 99.8
    CLK ^ -> QN ^      Delay = 83.5

Result
------

The figures below are in ps at the slow corner.

==========================================  ===========  ===========
Quantity                                    Constraint   Layout
==========================================  ===========  ===========
Wire, ``rst_n`` to the second stage         392.3        185.0
Clear arc less clock-to-output, stage 2     not timed    16.3
Launch latency of stage 2                   -            231.6
Reset tree to ``llr_valid``, setup slack    0 or more    454.1
==========================================  ===========  ===========

With ``rst_n`` falling at t, the reset is at the ``llr_valid`` register in
time for edge k when that edge comes at least T + w + c - L - u after t at
the port, where T is the period, w the wire, c the clear arc less the
clock-to-output delay, L the launch latency and u the setup uncertainty
(30). At the constraint's bound this is T + 147, which the second edge after
t does not always reach and the third always does. The interface
specification therefore gives the third edge. With the layout's own wire it
is T - 60, so this layout clears ``llr_valid`` at the second edge, which the
constraints do not guarantee.

Not run: the fast corner, which bounds neither path from above, and a
simulation. The clear arc is a cell delay that no check times.
