Runs
====

One line per run that decided something. Slack is at the slow corner with 5% derates and the setup
uncertainty; hold before the clock tree is with ideal clocks and is not judged. From the clock tree on,
hold is the worst of the slow and fast corners. Area is standard-cell area without fill. Each run's
record is the file named in the first column.

==================================== ========= ================ ========= ========= ========== ======== ======== ============
Run                                  Commit    Stage reached    WNS (ns)  TNS (ns)  Hold (ns)  Overflow DRC      Area (um2)
==================================== ========= ================ ========= ========= ========== ======== ======== ============
``001_sizing`` (G = 3)               e780873   synthesis        n/a       n/a       n/a        n/a      n/a      497,580
``001_sizing`` (G = 2)               e780873   synthesis        n/a       n/a       n/a        n/a      n/a      445,595     
``002_first_placement`` (G = 3)      e780873   global route     -0.095    -0.095    -0.686     0        n/a      588,887
``010_six_sram_floorplan``           bac21c8   global route     0.730     0.000     0.037      7        n/a      n/a
``011_scan_and_clock_tree``          bac21c8   clock tree       0.693     0.000     0.100      n/a      n/a      540,709
``012_route_to_gds``                 bac21c8   stream           0.664     0.000     0.074      18       0        542,217
``013_signoff_layout``               bac21c8   sign-off         0.623     0.000     0.066      18       0        542,217
``014_first_full_signoff``           9229f88   full sign-off    0.623     0.000     0.066      18       0        542,217
``015_frozen_outline``               bac21c8   full sign-off    0.409     0.000     0.056      5        0        539,543
``016_clean_rebuild``                3f3c838   full sign-off    0.409     0.000     0.056      5        0        539,543
``017_loop_fix_signoff``             903314e   full sign-off    0.575     0.000     0.056      65       0        545,227
``018_channel2_congestion``          6b30e2d   detailed route   0.669     0.000     0.073      4        0        541,482
``019_mutant_survivors``             3983525   proofs           n/a       n/a       n/a        n/a      n/a      n/a
``020_unproved_points``              3983525   rtl check        n/a       n/a       n/a        n/a      n/a      n/a
``021_clipper_sizing``               4b07963   synthesis        n/a       n/a       n/a        n/a      n/a      470,950
``018_channel2_congestion`` (base)   921fe89   stream           0.722     0.000     0.096      0        0        540,201
``018_channel2_congestion`` (final)  921fe89   global route     0.562     0.000     0.089      0        n/a      576,272
``022_final_layout`` (final)         4421f8e   routed           0.711     0.000     0.100      8        0        579,089
``023_signoff_both`` (base)          00c0546   full sign-off    0.538     0.000     0.077      0        0        540,201
``023_signoff_both`` (final)         00c0546   full sign-off    0.673     0.000     0.099      0        0        576,272
``025_final_mutants``                5ba10c6   proofs           n/a       n/a       n/a        n/a      n/a      n/a
``024_release`` (base)               6703aa4   release sign-off 0.538     0.000     0.077      0        0        540,201
``024_release`` (final)              6703aa4   release sign-off 0.673     0.000     0.099      0        0        576,272
``026_core_state_mutant``            6601d85   proofs           n/a       n/a       n/a        n/a      n/a      n/a
``027_release_1_1_layout`` (final)   e96310e   routed           0.726     0.000     0.091      0        0        588,027
``028_release_1_2_metal_change``     801628d   routed           0.726     0.000     0.091      0        0        588,027
``030_signoff_three_layouts`` (b)    1efb2cf   full sign-off    0.538     0.000     0.077      0        0        540,201
``030_signoff_three_layouts`` (1.1)  1efb2cf   full sign-off    0.653     0.000     0.041      0        0        588,027
``030_signoff_three_layouts`` (1.2)  1efb2cf   full sign-off    0.605     0.000     0.041      0        0        588,027
``029_handoff_parasitics``           2eb27ce   hand-off         n/a       n/a       n/a        n/a      n/a      n/a
``031_releases_1_1_and_1_2`` (b)     94e3fe2   release sign-off 0.538     0.000     0.077      0        0        540,201
``031_releases_1_1_and_1_2`` (1.1)   94e3fe2   release sign-off 0.653     0.000     0.041      0        0        588,027
``031_releases_1_1_and_1_2`` (1.2)   94e3fe2   release sign-off 0.605     0.000     0.041      0        0        588,027
``032_release_1_2_power``            94e3fe2   power breakdown  n/a       n/a       n/a        n/a      n/a      n/a
``033_release_2_0_power``            16c9a46   full sign-off    0.281     0.000     0.069      0        0        595,038
``034_release_2_0_mutants``          a2806d4   mutants, proofs  n/a       n/a       n/a        n/a      n/a      n/a
``035_release_2_0`` (b)              a2806d4   release sign-off 0.538     0.000     0.077      0        0        540,201
``035_release_2_0`` (1.1)            a2806d4   release sign-off 0.653     0.000     0.041      0        0        588,027
``035_release_2_0`` (1.2)            a2806d4   release sign-off 0.605     0.000     0.041      0        0        588,027
``035_release_2_0`` (2.0)            a2806d4   release sign-off 0.281     0.000     0.069      0        0        595,038
``036_reset_and_tree_stages`` (6)    640d14e   final stage      0.415     0.000     0.102      0        0        n/a
``036_reset_and_tree_stages`` (7)    640d14e   final stage      0.496     0.000     0.066      0        0        n/a
``037_release_2_1`` (b)              bf8f3e7   release sign-off 0.538     0.000     0.077      0        0        540,201
``037_release_2_1`` (1.1)            bf8f3e7   release sign-off 0.653     0.000     0.041      0        0        588,027
``037_release_2_1`` (1.2)            bf8f3e7   release sign-off 0.605     0.000     0.041      0        0        588,027
``037_release_2_1`` (2.1)            bf8f3e7   release sign-off 0.326     0.000     0.093      0        0        595,874
``038_timing_wall``                  6acef95   ECO at 6.666 ns  -0.299    -11.750   0.091      0        n/a      n/a
``039_release_3_0_first_layouts``    b9e7fa7   full sign-off    0.059     0.000     0.062      0        0        595,203
``040_release_3_0_mutants``          49bb455   mutants, proofs  n/a       n/a       n/a        n/a      n/a      n/a
``041_release_3_0`` (2.1)            51552ac   release sign-off 0.326     0.000     0.093      0        0        595,874
``041_release_3_0`` (3.0)            51552ac   release sign-off 0.059     0.000     0.062      0        0        595,203
``042_loop_mends`` (1.1, pins moved) 9025eca   release sign-off 0.320     0.000     0.023      0        0        588,130
``042_loop_mends`` (b)               9d3bc7e   release sign-off 0.284     0.000     0.102      0        0        538,080
``042_loop_mends`` (1.1)             9d3bc7e   release sign-off 0.653     0.000     0.041      0        0        588,027
``042_loop_mends`` (1.2)             9d3bc7e   release sign-off 0.605     0.000     0.041      0        0        588,027
``042_loop_mends`` (2.2)             9d3bc7e   release sign-off 0.313     0.000     0.078      0        0        585,414
``042_loop_mends`` (3.1)             9d3bc7e   release sign-off 0.108     0.000     0.073      5        0        594,755
``043_meter_off_and_delivery`` (b0)  ef812dd   electrical       n/a       n/a       n/a        0        n/a      n/a
``043_meter_off_and_delivery`` (b)   7f7810f   release sign-off 0.381     0.000     0.044      0        0        539,058
``043_meter_off_and_delivery`` (2.2) 7f7810f   release sign-off 0.399     0.000     0.090      0        0        588,165
``043_meter_off_and_delivery`` (3.1) 7f7810f   release sign-off 0.125     0.000     0.079      0        0        595,746
==================================== ========= ================ ========= ========= ========== ======== ======== ============
