.. ============================================================================
.. trial_placement.rst  First placements of the complete RTL
.. ============================================================================

Trial placements
================

The complete RTL was synthesized flat at the slow corner and taken through
floorplan, power grid, scan swap, global placement with scan stitching and
detailed placement (``make place``), without timing repair. Timing is setup
in mode ``func`` at SS with 5% OCV, 30 ps uncertainty, scan flops and clock
gates in, and wires estimated from placement.

Runs
----

The three runs that decided something are listed below.

====  ===========  ==========  ===========  ========  =========  ============================
Run   CANDIDATES   Cells       Cell area    WNS       TNS        Worst paths
====  ===========  ==========  ===========  ========  =========  ============================
T1    16           79,158      9,825 um2    -88.6 ps  -3.83 ns   minima window compare
T2    16           60,535      8,140 um2    -76.8 ps  -3.15 ns   minima, candidate distance
T3    12           52,169      7,111 um2    -18.3 ps  -0.11 ns   candidate distance, drain mux
====  ===========  ==========  ===========  ========  =========  ============================

T1 used an early datapath whose point-label lookup covered all
constellations in one 12-bit-address table. Behind a clock gate its
synthesized size grew about sevenfold. Splitting the table by constellation
(9 address bits each) removed about 16,000 cells, which gave T2.

T2 counted the cells at the planned 16 candidates. CANDIDATES was then set to
12, the value in the allowed range nearest 50,000 cells, which gave T3.

T3 (commit ``ad6ea24``) is the trial netlist. Its worst path runs from the
candidate array's angle term to its distance register, in the final
multiply-add of D (-18.3 ps), followed by the drain's read-select register
into the skid buffer (-11.8 ps). Both are within 2% of the period before any
repair, so the RTL was kept as it is and left to timing repair after the
clock tree.

::

   setup WNS -18.3 ps
   setup TNS -105.2 ps
   Startpoint: u_datapath.u_candidates.angle_radial[55]$_DFF_P_
   Endpoint:   u_datapath.u_candidates.out_distance[192]$_DFF_P_

Not checked in these runs: hold, the fast corner, routing and the clock tree,
which come with the first full pass.
