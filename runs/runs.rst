.. ============================================================================
.. runs.rst  Table of layout runs
.. ============================================================================

Runs
====

Every layout run that decided something is listed below, newest last. WNS
and TNS are setup in mode ``func`` at the slow corner, hold is the worst hold
slack over both corners, and area is the standard-cell area. A dash means the
stage did not produce the figure.

======  =========  ======================  ========  =========  ========  =========  =====  ==========  ===========================
Run     Commit     Stage reached           WNS (ps)  TNS (ns)   Hold      Overflow   DRC    Area (um2)  Record
======  =========  ======================  ========  =========  ========  =========  =====  ==========  ===========================
T1      (early)    detailed placement      -88.6     -3.83      -         -          -      9,825       trial_placement.rst
T2      (early)    detailed placement      -76.8     -3.15      -         -          -      8,140       trial_placement.rst
T3      ad6ea24    detailed placement      -18.3     -0.11      -         -          -      7,111       trial_placement.rst
S1      dfff643    sign-off (GDS)          +34.7     0.00       +8.0      2 tracks   0      8,500       full_pass.rst
S2a     ae78119    sign-off (GDS)          +29.7     0.00       +11.4     -          0      8,520       review_pass.rst
S2      f438e40    sign-off, stopped       -         -          -         -          -      8,520       review_pass.rst
E1      6c5432a    ECO sign-off (GDS)      +23.9     0.00       +11.4     -          0      8,520       eco.rst
S3      942832f    sign-off (GDS)          +29.7     0.00       +11.4     -          0      8,520       review_pass.rst
E2      e76deaf    ECO frozen and timing   +29.7     0.00       +11.4     -          -      8,520       eco.rst
L1      269d025    GDS, flow report        +14.0     0.00       +11.6     -          -      -           tracker_change.rst
L2      13a244a    GDS, flow report        -5.7      -0.01      +11.3     -          -      -           tracker_change.rst
L3      ac1c242    GDS, flow report        +30.3     0.00       +10.0     -          -      -           tracker_change.rst
S4a     2e693f5    sign-off, killed        -         -          -         -          -      -           tracker_change.rst
S4      2e693f5    sign-off (GDS)          +39.1     0.00       +8.9      -          0      9,446       tracker_change.rst
E3      2e693f5    ECO sign-off (GDS)      +24.5     0.00       +8.8      -          0      9,446       eco.rst
S5      b8d64c1    release sign-off (GDS)  +39.1     0.00       +8.9      -          0      9,446       release.rst
E4      b8d64c1    ECO release sign-off    +24.5     0.00       +8.8      -          0      9,446       release.rst
S6      1127ebe    recorded sign-off       +39.1     0.00       +8.9      -          0      9,446       release.rst
E5      1127ebe    ECO recorded sign-off   +24.5     0.00       +8.8      -          0      9,446       release.rst
L4      13b2225    GDS, flow report        +24.5     0.00       +11.3     -          -      -           scale_change.rst
L5      0fbfd37    GDS, flow report        +16.3     0.00       +9.3      -          -      -           scale_change.rst
S7      6df0e76    recorded sign-off       +24.7     0.00       +8.4      -          0      10,202      scale_change.rst
E6      6df0e76    ECO recorded sign-off   +29.2     0.00       +8.4      -          0      10,202      scale_change.rst
S8      d96570c    release sign-off (GDS)  +24.7     0.00       +8.4      -          0      10,202      release.rst
E7      d96570c    ECO release sign-off    +29.2     0.00       +8.4      -          0      10,202      release.rst
L6      7a45117    GDS, flow report        +44.9     0.00       +13.7     -          -      -           metal_change.rst
L7      62082eb    GDS, flow report        +17.1     0.00       +11.4     -          -      -           metal_change.rst
L8      (working)  ECO on L7, stopped      -         -          -         -          -      -           metal_change.rst
L9      (working)  ECO on L7, GDS          +1.0      0.00       +11.4     -          -      -           metal_change.rst
L10     3ebc570    ECO on L7, GDS          +25.4     0.00       +11.4     -          -      -           metal_change.rst
P1      (working)  metal patch on L6, GDS  -210.4    -5.35      +13.7     -          -      -           metal_change.rst
P2      (working)  metal patch, GDS        -359.9    -8.48      +11.6     -          -      -           metal_change.rst
P3      (working)  metal patch, GDS        -104.8    -0.94      +11.6     -          -      -           metal_change.rst
P4      (working)  metal patch, GDS        -72.0     -0.65      +11.5     -          -      -           metal_change.rst
P5      (working)  metal patch, GDS        +25.5     0.00       +11.6     -          0      -           metal_change.rst
P6      (working)  metal patch, DEF        -21.3     -0.07      +11.6     -          0      -           metal_change.rst
P7      a2fd893    metal patch, GDS        +25.4     0.00       +11.6     -          0      -           metal_change.rst
S9      a2fd893    recorded sign-off       +31.9     0.00       +9.3      -          0      10,410      metal_change.rst
M1      a2fd893    metal recorded          +34.2     0.00       +9.4      -          0      10,410      metal_change.rst
E8      a2fd893    ECO recorded sign-off   +34.7     0.00       +9.6      -          0      10,410      metal_change.rst
S10     aa5e5c1    release sign-off (GDS)  +31.9     0.00       +9.3      -          0      10,410      release.rst
E9      aa5e5c1    ECO release sign-off    +34.7     0.00       +9.6      -          0      10,410      release.rst
======  =========  ======================  ========  =========  ========  =========  =====  ==========  ===========================
