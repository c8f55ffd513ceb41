============================
bajada-ccl hand-off manifest
============================

Written by scripts/handoff/manifest.py from build/handoff. Paths of the hand-off files are relative to that folder. Each file was read whole for its digest.

1. Files
========

The files found are listed below.

======== ================================================== ==================== =========== ================================================================
Part     File                                               Kind                 Bytes       SHA-256
======== ================================================== ==================== =========== ================================================================
hand-off ccl_chip/ccl_chip.gds                              GDS                  212,533,150 b40b49f325c209da3151c7be5d349f88c3031c0a3d790cac695989ba47f3a5c6
hand-off ccl_chip/ccl_chip.lef                              LEF                  245,284     27143c3ab89ca6af727ee07fa293c987f8cbe15ae69d341f1c5843381b5f2e0c
hand-off ccl_chip/ccl_chip.v                                netlist              5,513,421   82cf6ba5b10db0526b25c6c65e1b57e8f8b3ba0b01caffdbaf84db62b72fb8c5
hand-off ccl_chip/ccl_chip_fast.lib                         Liberty fast         31,014      2bfe3cdfa7674998e0f84d91616cb73b92cae77d1040d2880f7f7db8d454703b
hand-off ccl_chip/ccl_chip_fast_1p32V_m40C.spef             SPEF fast_1p32V_m40C 36,382,158  749e56f0aefa17c71c41780dda380218246d3ea605ed7516c847b5f58fcddbfc
hand-off ccl_chip/ccl_chip_slow.lib                         Liberty slow         31,014      cfdb1f15f6e6b80eff743e01a9a9735273b25af4193af1002c2761e26d45324f
hand-off ccl_chip/ccl_chip_slow_1p08V_125C.spef             SPEF slow_1p08V_125C 36,382,158  441c5952bf655372e804de7db9d25a5f40aa91fec9c506f366e5049b4f8d4444
hand-off ccl_chip/ccl_chip_typ.lib                          Liberty typ          31,013      e951d8870cfb7812c82a088a5ea7f400ea5f8b9d3fb4aaad2b03eef533b91d2e
hand-off ccl_chip/ccl_chip_typ_1p20V_25C.spef               SPEF typ_1p20V_25C   36,382,155  c5667e7ff3438abf226533ab8d3444fbd9636b399134ea5a11860ab9705b4236
hand-off ccl_chip/fast.log                                  other                5,776       6857d328d18ad197625ae82ad2717682a60788d94906466b7ef6eafeea435c89
hand-off ccl_chip/func.sdc                                  SDC func             6,843       e401b08a50162bc591d847a0a714b576434cbdd0d4932af413fe8cc0a72e881a
hand-off ccl_chip/mbist.sdc                                 SDC mbist            535         9b60de15e40f2e08262b7c3a71b1d0adb51ebd6f5fe17924d7733bda483957a5
hand-off ccl_chip/shift.sdc                                 SDC shift            2,886       febc7b0f373eeead92a966a7265006e1d8cb055ee12ed2b953b14b180cb03157
hand-off ccl_chip/slow.log                                  other                5,819       c3998dca78d3933eb0ee95e6dc0e862196d6a2ead4269f234eb07f10bcb5d170
hand-off ccl_chip/typ.log                                   other                5,775       bdb52da4e23266e097fbd844d8920e3142b145338fbeb378d9fa6706abb1699b
hand-off defect_labeler/defect_labeler.gds                  GDS                  17,949,680  b8616759854c8f8596fdc4b3eb8ada331f029b5782257e8de76a61c4447c910a
hand-off defect_labeler/defect_labeler.lef                  LEF                  164,057     b31526d6696d28c159051ff87e1e33be8a77704d11b5500949d6f8e33709d3b2
hand-off defect_labeler/defect_labeler.v                    netlist              1,755,466   5b40a1ecc0950133979d92c8d8dc1dc9b20eae177d95fa2dff2e367e6477aca8
hand-off defect_labeler/defect_labeler_fast.lib             Liberty fast         164,314     4d9c8c4e7018b06e35835cccd1bddcb52af8917652861b2bd20878096c181a61
hand-off defect_labeler/defect_labeler_fast_1p32V_m40C.spef SPEF fast_1p32V_m40C 13,751,111  3e1f3ca5354376b681b80a6674f53f642c12ec5d816803155c259cdf8d610fc4
hand-off defect_labeler/defect_labeler_slow.lib             Liberty slow         164,304     6a8e2b19491b52480551388ad03d496403a468d5a09b7358becdeb814efa217d
hand-off defect_labeler/defect_labeler_slow_1p08V_125C.spef SPEF slow_1p08V_125C 13,751,111  1e4ac2f5e14b880028d2551b252896b912559d7642d4c09ef33228d459ade20e
hand-off defect_labeler/defect_labeler_typ.lib              Liberty typ          164,311     af80694e9b0bd6e8848b57ed2b731f4ae5d326289888655eb777bd9900c08446
hand-off defect_labeler/defect_labeler_typ_1p20V_25C.spef   SPEF typ_1p20V_25C   13,751,108  fac86aee2a5ad18555df21bbc3c830051b55ceed76fdbc2f0004de78c27c9e09
hand-off defect_labeler/func.sdc                            SDC func             1,825       47603d2ea48657007d5251d6ece1f9631df9a3c24189d30cc5552caf0e8ae28f
hand-off defect_labeler/mbist.sdc                           SDC mbist            1,817       092b64bd5bd214969da9f87ef1903ff1c14cf0d635c8b56cc532c6af6e59d803
hand-off defect_labeler/shift.sdc                           SDC shift            1,745       950a089b24e6c0540becb903c7d703bc105e561c832d21fa0bfff115bb7fba60
hand-off object_labeler/func.sdc                            SDC func             1,825       48bd6cce8736090c260632eae49eaf4dc1196bfc2bee92e89d9ffadcb151eb78
hand-off object_labeler/mbist.sdc                           SDC mbist            1,817       b3d4198c5be89d5022c17f92aa7d9dd6c58268be764f8536c43dbf449517cb70
hand-off object_labeler/object_labeler.gds                  GDS                  19,435,724  3f1f0f60b87efa2502e0ad3d1d97f596be8f4c80226faf18ce9bcc4434911c84
hand-off object_labeler/object_labeler.lef                  LEF                  167,488     d6c0ac931cf6dd4bb3888ca77e2558b626fbbca789082f2f9d7fa58ab142d13a
hand-off object_labeler/object_labeler.v                    netlist              1,961,588   37ec2ae6ec94c0c66a8b001884e567c9b9072069b6079c908465aba800a9513b
hand-off object_labeler/object_labeler_fast.lib             Liberty fast         240,197     933e09b81bc9f5f8a7acb91a7a875ae89b8e35038c876dd7c2ada412f45f06b8
hand-off object_labeler/object_labeler_fast_1p32V_m40C.spef SPEF fast_1p32V_m40C 15,780,794  022c39c01d3ca6b5d0748b438e3068f22d519f7b3dc8f72fa621a0a0dbdf713c
hand-off object_labeler/object_labeler_slow.lib             Liberty slow         240,189     a2419d3de609fae161e584711c353aa132b7ce43963dff69584ee8710ca24ec7
hand-off object_labeler/object_labeler_slow_1p08V_125C.spef SPEF slow_1p08V_125C 15,780,794  f06ff05f0b54e40cb41aeeb26cd9719c8e351b31704e96eb8a0b0448b83bd311
hand-off object_labeler/object_labeler_typ.lib              Liberty typ          240,190     43ab3e91bb1569552dd32a8036ccad23e90e7b5a5565562bd49ef7154f0f8a3d
hand-off object_labeler/object_labeler_typ_1p20V_25C.spef   SPEF typ_1p20V_25C   15,780,791  73db6603fcb0ec6abb677f256e096be98be6399f77d3464ce1cb20e21b1d90f8
hand-off object_labeler/shift.sdc                           SDC shift            1,745       01130d55583ac1d4f5df5c30c5a96b8b7406cdee7d337ace64f81a37783b1170
report   build/scripts/handoff/pads.csv                     pad_list             4,967       0a57dfb658f8e2a0d6ec2689c2449636dc39633ef55b91c3ab46dbccb3c8629e
report   build/scripts/handoff/pads.rst                     pad_list             6,187       4a9e6b5da68f4b38d44dd7298351f5a43f92c984f4d7111780af1c5d8474682f
report   build/scripts/atpg/report.rst                      scan                 847         2332b945cfd16de181cb964d96ede68adc18111980166317cc56d41b50976d67
report   build/scripts/atpg/classes.txt                     scan                 1,917,438   d723510531f3d974ebe1dd1b1b0554c16ed6c34e58f756413383fcb5712038bd
report   build/scripts/atpg/cubes.txt                       scan                 24,732      5dcba5834e850855ebb1ba5b95a01f4112b89edfa39a1d1bd5df484cf7db5cff
report   build/scripts/atpg/model.txt                       scan                 9,260,396   b2d6c8bbae3f538d0ef5ae6ae42c475ecd6601287aeeb2ff55974f7795faeef4
report   build/scripts/atpg/patterns.txt                    scan                 28,496,173  f514a45b9b4b60f280b3621b91aafe270af5b259ff399dc89ba0c93461aa9545
report   build/scripts/atpg/report.txt                      scan                 1,329       1d2bca80bd38a7fc38f731e1e0d0038897f8ed2c74e38df5d07510d94651b010
report   build/scripts/atpg/responses.txt                   scan                 78,080      dac2fc465ac5edb6f72abfcd218341d3214c08d6d9c0cb6dafcacf742dbe4446
report   build/scripts/atpg/status.txt                      scan                 3,537,947   508ddb26122718ba87f17c671731c383fd6c25838154f2e332f265aaf2a764ff
report   build/scripts/handoff/bist_report.rst              bist                 6,270       2c8f20a652848348a5b1efca0e42cbca7f3a0c1ecd1bb0ed6a42df0f57f3eb5a
======== ================================================== ==================== =========== ================================================================

2. Missing
==========

Every expected file and report was found.
