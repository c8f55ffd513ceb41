=========
Run table
=========

Each row is one run that decided something. Slack is at the slow corner with
ideal clocks unless the stage says otherwise. From the clock tree on, clocks
are propagated and hold is at the fast corner. Overflow is the global
placer's final overflow up to placement and the global router's after it,
area is the standard cell area, and utilization is that area over the band
outside the macros.

The runs of the labeler partitions are listed below.

============ ============== ============= ========= ========= ========= ======== ===== ============== =========================
Run          Level          Stage         WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)     Record
============ ============== ============= ========= ========= ========= ======== ===== ============== =========================
flow-01      stand-in band  power grid    n/a       n/a       n/a       n/a      n/a   n/a            band_power_grid.rst
flow-02      object_labeler detailed pl.  -0.363    -34.53    -0.649    0.193    n/a   377,207 (58%)  partition_placement.rst
flow-03      object_labeler global pl.    +0.04     0.00      -0.640    0.194    n/a   348,327 (53%)  partition_placement.rst
flow-03      object_labeler detailed pl.  -0.03     -0.09     -0.640    0.194    n/a   348,726 (54%)  partition_placement.rst
flow-03      defect_labeler global pl.    -0.54     -16.39    -0.670    0.193    n/a   274,932 (42%)  partition_placement.rst
flow-03      defect_labeler detailed pl.  -0.65     -26.30    -0.670    0.193    n/a   275,215 (42%)  partition_placement.rst
flow-04      object_labeler clock tree    +0.01     0.00      +0.05     n/a      n/a   366,705 (56%)  macro_clock_lead.rst
flow-04      defect_labeler clock tree    +0.01     0.00      +0.04     n/a      n/a   317,825 (49%)  macro_clock_lead.rst
flow-05      object_labeler global route  -0.039    -0.32     +0.053    0        n/a   n/a            macro_clock_lead.rst
flow-06      object_labeler detailed pl.  +0.62     0.00      -0.65     0.193    n/a   239,607 (55%)  band_floorplan.rst
flow-06      defect_labeler detailed pl.  +0.69     0.00      -0.62     0.194    n/a   209,537 (48%)  band_floorplan.rst
flow-07      object_labeler clock tree    +0.01     0.00      +0.05     n/a      n/a   266,673 (62%)  band_clock_route.rst
flow-07      defect_labeler clock tree    +0.27     0.00      +0.05     n/a      n/a   232,359 (54%)  band_clock_route.rst
flow-08      object_labeler global route  +0.07     0.00      >= +0.05  0        n/a   267,590 (62%)  band_clock_route.rst
flow-08      defect_labeler global route  +0.06     0.00      >= +0.05  0        n/a   232,798 (54%)  band_clock_route.rst
flow-09      object_labeler sign-off      -0.466    -3.78     +0.045    0        0     267,590 (62%)  band_signoff.rst
flow-09      defect_labeler sign-off      -0.292    -2.33     +0.047    0        0     232,820 (54%)  band_signoff.rst
flow-10      object_labeler sign-off      -0.024    -0.06     +0.045    0        0     272,830 (63%)  band_signoff.rst
flow-10      defect_labeler sign-off      +0.372    0.00      +0.046    0        0     237,230 (55%)  band_signoff.rst
flow-11      object_labeler sign-off      +0.190    0.00      +0.033    0        0     274,210 (63%)  band_signoff.rst
flow-11      defect_labeler sign-off      +0.511    0.00      +0.050    0        0     238,500 (55%)  band_signoff.rst
flow-12      object_labeler sign-off      +0.280    0.00      +0.038    0        0     274,169 (63%)  band_macro_lead.rst
flow-12      defect_labeler sign-off      +0.494    0.00      +0.052    0        0     238,472 (55%)  band_macro_lead.rst
flow-13      object_labeler sign-off      rebuilt   n/a       n/a       0        0     n/a            chip_signoff.rst
flow-13      defect_labeler sign-off      rebuilt   n/a       n/a       0        0     n/a            chip_signoff.rst
flow-14      object_labeler sign-off      +0.080    0.00      +0.044    0        0     278,556 (64%)  chip_release.rst
flow-14      defect_labeler sign-off      +0.441    0.00      +0.059    0        0     237,960 (55%)  chip_release.rst
flow-15      object_labeler sign-off      -0.077    -0.106    +0.041    0        n/r   n/r            chip_release_1_2.rst
flow-16      object_labeler sign-off      +0.049    0.00      +0.027    0        0     264,589 (61%)  chip_release_1_2.rst
flow-16      defect_labeler sign-off      +0.142    0.00      +0.045    0        0     241,001 (56%)  chip_release_1_2.rst
flow-17a     object_labeler sign-off      -0.044    -0.044    +0.023    0        n/r   n/r            chip_release_1_4.rst
flow-17      object_labeler sign-off      +0.310    0.00      +0.024    0        0     346,273 (60%)  chip_release_1_4.rst
flow-17      defect_labeler sign-off      +0.326    0.00      +0.027    0        0     238,995 (55%)  chip_release_1_4.rst
flow-18      object_labeler sign-off      +0.326    0.00      +0.025    0        0     352,168 (61%)  chip_antenna_ring.rst
flow-18      defect_labeler sign-off      +0.520    0.00      +0.025    0        0     243,981 (56%)  chip_antenna_ring.rst
flow-19      object_labeler sign-off      -1.365    -369.9    +0.012    0        0     434,073 (76%)  chip_release_1_5.rst
flow-19      defect_labeler sign-off      +0.306    0.00      +0.018    0        0     267,700 (62%)  chip_release_1_5.rst
flow-20      object_labeler sign-off      +0.300    0.00      +0.014    0        0     429,191 (63%)  chip_release_1_5_layout.rst
flow-20      defect_labeler sign-off      +0.420    0.00      +0.006    0        0     269,106 (62%)  chip_release_1_5_layout.rst
flow-21      object_labeler sign-off      -0.148    -0.255    +0.030    0        0     456,800 (67%)  chip_release_1_5_layout.rst
============ ============== ============= ========= ========= ========= ======== ===== ============== =========================

The runs of the chip top are listed below. WNS and TNS are at the slow
corner in func mode and hold at the worse corner, each from the last stage
that was timed, with estimated parasitics. Overflow is the global router's
total, or the placer's estimate for runs that were not routed, and the top's
utilization is its cell area over the core outside the bands.

============ ============== ============= ========= ========= ========= ========= ===== ============== =========================
Run          Level          Stage         WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area (um2)     Record
============ ============== ============= ========= ========= ========= ========= ===== ============== =========================
top-03       ccl_chip       clock tree    -1.40     -5.00     +0.05     0.10      n/a   493,502        chip_placement.rst
top-05       ccl_chip       clock tree    -0.08     -0.24     +0.05     no access n/a   n/a            chip_band_views.rst
top-06       ccl_chip       clock tree    -0.92     -6.65     +0.05     19,587    n/a   464,055 (25%)  chip_channels.rst
top-07       ccl_chip       clock tree    -0.02     -0.02     +0.05     4,764     n/a   459,275 (25%)  chip_channels.rst
top-08       ccl_chip       global route  -0.80     -6.91     -0.00     0         n/a   487,058 (27%)  chip_channels.rst
top-09       ccl_chip       global route  +0.19     0.00      -0.24     0         n/a   469,071 (26%)  chip_global_route.rst
top-10       ccl_chip       global route  -0.87     -2.95     0.00      0         n/a   498,858 (27%)  chip_global_route.rst
top-11       ccl_chip       global route  +0.06     0.00      +0.02     0         n/a   493,689 (27%)  chip_global_route.rst
top-12       ccl_chip       global route  -0.09     -0.09     -0.09     0         n/a   502,433 (27%)  chip_global_route.rst
top-13..18   ccl_chip       global route  see rec.  see rec.  see rec.  0         n/a   n/a            chip_clock_gates.rst
top-19       ccl_chip       sign-off      -0.223    -1.145    -0.150    0         n/r   n/a            chip_signoff.rst
top-20       ccl_chip       sign-off      -0.250    -0.250    -0.127    0         n/r   n/a            chip_eco.rst
top-21       ccl_chip       sign-off      +0.136    0.00      +0.106    0         n/r   n/a            chip_eco.rst
top-22       ccl_chip       sign-off      -0.169    -0.379    +0.105    0         0     521,400        chip_top23.rst
top-23       ccl_chip       sign-off      +0.114    0.00      +0.104    0         0     521,716        chip_top23.rst
top-24       ccl_chip       sign-off      -0.053    -0.072    +0.110    0         0     524,906        chip_top25.rst
top-25       ccl_chip       sign-off      +0.175    0.00      +0.109    0         0     524,968        chip_top25.rst
top-26       ccl_chip       sign-off      +0.012    0.00      +0.098    0         0     523,168        chip_release.rst
top-27       ccl_chip       sign-off      +0.011    0.00      +0.087    0         0     523,090        chip_release_1_1.rst
top-28       ccl_chip       routed base   -1.208    -16.29    -1.188    0         n/r   n/r            chip_release_1_2.rst
top-29       ccl_chip       ECO estimate  -0.364    -12.4     n/r       n/r       n/r   n/r            chip_release_1_2.rst
top-30       ccl_chip       sign-off      -0.747    -10.31    +0.103    0         0     541,838        chip_release_1_2.rst
top-31       ccl_chip       sign-off      -0.310    n/r       +0.025    0         0     553,532        chip_release_1_2.rst
top-32       ccl_chip       sign-off      +0.153    0.00      -0.155    0         0     557,369        chip_release_1_3.rst
top-33       ccl_chip       sign-off      +0.153    0.00      +0.076    0         0     557,467        chip_top33.rst
top-34a      ccl_chip       global route  -1.365    -1.8      n/r       n/r       n/a   n/r            chip_release_1_4.rst
top-34       ccl_chip       global route  -0.383    -0.5      -0.503    0         n/a   n/r            chip_release_1_4.rst
top-34       ccl_chip       routed base   -2.105    -257.4    -1.537    0         n/r   n/r            chip_release_1_4.rst
top-34       ccl_chip       sign-off, ECO -0.461    -0.71     -0.604    0         265   718,530        chip_release_1_4.rst
                            of 21987f9
top-34       ccl_chip       ECO func pass -0.433    -0.57     n/r       n/r       n/r   n/r            chip_release_1_4.rst
                            of 711ad3b
top-34       ccl_chip       ECO func pass -0.734    -19.76    n/r       n/r       n/r   n/r            chip_release_1_4.rst
                            of 152fa9e
top-34       ccl_chip       sign-off, ECO -0.191    -0.83     -0.007    0         265   720,046        chip_release_1_4.rst
                            of 18b9cd7
top-35       ccl_chip       sign-off, ECO -0.013    -0.01     +0.101    0         265   710,490        chip_antenna_ring.rst
top-37       ccl_chip       sign-off, ECO -0.310    -2.651    +0.097    0         1     720,823        chip_release_1_5_layout.rst
                            of 5f2f7ac
top-37       ccl_chip       sign-off, ECO -0.259    -0.994    -0.015    0         1     722,623        chip_release_1_5_layout.rst
                            of acc54db
============ ============== ============= ========= ========= ========= ========= ===== ============== =========================

The hand-off reports of top-33 (rel14a, with flow-16) are kept in runs/release,
as their generators wrote them: the pad list (pads.rst and pads.csv, by
scripts/handoff/pad_check.py), the BIST results (bist.rst, by
scripts/handoff/bist_report.py), the stuck-at coverage (scan.rst, by
scripts/atpg/atpg.py) and the manifest of build/handoff with checksums
(manifest.rst and manifest.csv, by scripts/handoff/manifest.py). They were
made by ``make handoff`` and ``make handoff-reports`` in rel14a's folder
after its sign-off, which also wrote the counts of doc/exceptions.rst.
