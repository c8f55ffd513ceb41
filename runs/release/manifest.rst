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
hand-off ccl_chip/ccl_chip.gds                              GDS                  213,230,510 567323d152477f97537ecdbacbecee48e9a971840d4652333c12f44451a9ea13
hand-off ccl_chip/ccl_chip.lef                              LEF                  239,892     0fecfece40ca2dfdfc14807647574fcaa76603c4c09cbfad5f1ee340a29f5866
hand-off ccl_chip/ccl_chip.v                                netlist              5,763,609   18a4ba88cafaa3386ec35112ed7f4256c3f385368283d77f4e9d0718bca0bede
hand-off ccl_chip/ccl_chip_fast.lib                         Liberty fast         31,015      c9edcf96e5db0678444858c216907c457f57080068bec3f653d4d01f6adcedb9
hand-off ccl_chip/ccl_chip_fast_1p32V_m40C.spef             SPEF fast_1p32V_m40C 37,837,874  25eefc7203cac81126fb26419d359f0a434b07bb6bcd1c59e7f4225d22cbaa8e
hand-off ccl_chip/ccl_chip_slow.lib                         Liberty slow         31,014      a030da10e0267beaf25d7f21a42ec4cc25b331ad9f5aa7ab9b8ddf36a6e0ffaa
hand-off ccl_chip/ccl_chip_slow_1p08V_125C.spef             SPEF slow_1p08V_125C 37,837,874  3209bfb5de5e3ac788183c3be137fa70c82712172c5ce1561eaee573c310d9b6
hand-off ccl_chip/ccl_chip_typ.lib                          Liberty typ          31,011      620b1d2255f56936e6274e7aa3f1e74c21ee642be21989407520baefac2043b8
hand-off ccl_chip/ccl_chip_typ_1p20V_25C.spef               SPEF typ_1p20V_25C   37,837,871  e11d731c5ffa41b12dd48f349bcef49b69061e8078d8cf116f8351acc6a37e28
hand-off ccl_chip/fast.log                                  other                368         a1a13e3a6227906c31fcbfada614cc306cfbab0f8f7952ea56043dce21d35c4d
hand-off ccl_chip/func.sdc                                  SDC func             7,154       2427d4d6fbb90d74c01355b2a1e6e05803baefee0bf4070a6103e04d8d0bd592
hand-off ccl_chip/mbist.sdc                                 SDC mbist            7,737       6d37c598371148e24515cae229fb81fdbf4a2c130d166d9b7e3a657327bbb48b
hand-off ccl_chip/shift.sdc                                 SDC shift            3,198       f8ab75caec22897b3c04f7287f53b276d7d755acd67290fffb5518afbb837d8b
hand-off ccl_chip/slow.log                                  other                411         e9a5eae5c9c450c4140f53e1f5896d37e1b46c0b9b7c005d1165f6268cee92cb
hand-off ccl_chip/typ.log                                   other                367         ff3cdac48b55a86ee01ee2863226619c78e06c2525d611ee0ebc7024f58b18a4
hand-off defect_labeler/defect_labeler.gds                  GDS                  18,235,338  b86b98776d4f509c17edd087e3dfc400dc605864242124fbc8e8cccfc11cd705
hand-off defect_labeler/defect_labeler.lef                  LEF                  175,193     cfdc1347df512b9e86f0c6547b6aecc601025c2c7c5709fd66f7cbd04cc4cdd7
hand-off defect_labeler/defect_labeler.v                    netlist              1,792,303   f722d1ac5b26c1b5694e6ab0cf05b1d6b09e87cda9667b0b8c02d065f94c5322
hand-off defect_labeler/defect_labeler_fast.lib             Liberty fast         164,300     053df6fb6068de766e43bfc16345baf7ae82506bae7235f15a6faa3c15b7914c
hand-off defect_labeler/defect_labeler_fast_1p32V_m40C.spef SPEF fast_1p32V_m40C 13,971,088  31537b7508a4124638f3e9c1fbb171862ad17183711d112ede411abea2acb736
hand-off defect_labeler/defect_labeler_slow.lib             Liberty slow         164,291     e5ce38f3b567c967d4a530fdf777b34323949fd1be61a8dae6e9ddee0b88447d
hand-off defect_labeler/defect_labeler_slow_1p08V_125C.spef SPEF slow_1p08V_125C 13,971,088  b79158a916086e511a181db91970dfc9313ae9d14fbcec3d82751c58a04d4286
hand-off defect_labeler/defect_labeler_typ.lib              Liberty typ          164,290     e132e371f1596f3c447f3db336b05e50de97277f0f2c5ff65c956b2dba415ecd
hand-off defect_labeler/defect_labeler_typ_1p20V_25C.spef   SPEF typ_1p20V_25C   13,971,085  2be6328aa6dba57833045818b1b7a4453f1c6918e2272b6e6c88b87a59e367d2
hand-off defect_labeler/func.sdc                            SDC func             2,257       212a448ecf3dbbb6c460d3ec4e100ae06016538c49e5e905ed1ca9f95748ad15
hand-off defect_labeler/mbist.sdc                           SDC mbist            2,250       7c0b7cf7d2aba6565ef95b05f7a6498691e32315add1506fb6c0000b8cf3bc63
hand-off defect_labeler/shift.sdc                           SDC shift            2,178       a3bbf7de0ed51b730280f65b3adba322da8de54996e7c6bfbd1336f949dede70
hand-off object_labeler/func.sdc                            SDC func             2,259       a8aaec239add53a1df7a424a54c4cd20712bd72aa61eeaf9f9fa09cbfe756ac7
hand-off object_labeler/mbist.sdc                           SDC mbist            2,252       9e11c8a64e8345da777c925ac4c377d75a545b715c7acd58ccad6dd07e988a8c
hand-off object_labeler/object_labeler.gds                  GDS                  19,169,420  8d4305892a9e48f62c33704a872ce6c83eb14337b044a7dbf925110aac8dc464
hand-off object_labeler/object_labeler.lef                  LEF                  169,186     9ec4b546d47ea84e92a17447d5ecc2b8ff051aab784a8e9246e2cd90c8edd808
hand-off object_labeler/object_labeler.v                    netlist              1,903,020   3ffa1e0045214090d943412fb9a0904fd8ef42c8f67073316d72563ca6e008cb
hand-off object_labeler/object_labeler_fast.lib             Liberty fast         240,191     11188723eec0e31319b13fac0843439ca2c6180a80add8e617c80e13adec26de
hand-off object_labeler/object_labeler_fast_1p32V_m40C.spef SPEF fast_1p32V_m40C 15,334,730  1ceb67984271fed880f79ffdc8ef307c905c611714fd28434b2299db89db510f
hand-off object_labeler/object_labeler_slow.lib             Liberty slow         240,183     15654bacc84c3d74f6fae340b1ba67e049180812db273e14807530f6e30d6dc2
hand-off object_labeler/object_labeler_slow_1p08V_125C.spef SPEF slow_1p08V_125C 15,334,730  24c4271ea3fd2cd486153f2dde348a1c7a96395aee0ea2d69ba13a3d8089f1d1
hand-off object_labeler/object_labeler_typ.lib              Liberty typ          240,183     acf7af881b8cdd71a1bcf23fbb71595ac5ab5d9e505fe670ee931d94b3411038
hand-off object_labeler/object_labeler_typ_1p20V_25C.spef   SPEF typ_1p20V_25C   15,334,727  95ec1336f8d8ee179c3783e7e4cf6f607872790b2255417685fb806be2adea6b
hand-off object_labeler/shift.sdc                           SDC shift            2,180       a56f654a8269ae0707970739eb4c70ef229498b464f66652254904cd40443298
report   build/scripts/handoff/pads.csv                     pad_list             4,967       0a57dfb658f8e2a0d6ec2689c2449636dc39633ef55b91c3ab46dbccb3c8629e
report   build/scripts/handoff/pads.rst                     pad_list             6,187       4a9e6b5da68f4b38d44dd7298351f5a43f92c984f4d7111780af1c5d8474682f
report   build/scripts/atpg/report.rst                      scan                 920         f83792d5beb911de3f50dca4c14573a497f9e34c91b7aa9f51b66ea5abc5d0d1
report   build/scripts/atpg/classes.txt                     scan                 1,922,095   d200d633a5c5c458a2eee4a6a098afef36f935cefe49f711e39fd7cab74d63a3
report   build/scripts/atpg/cubes.txt                       scan                 724,849     d1c790f4c09511f5cccca3ed6c2f2ff9af1ba7f9b687cb45eb70351fabb2f6e1
report   build/scripts/atpg/model.txt                       scan                 9,297,957   9a0ea6af6719af9ade46ed43603d2363e5e92bd6e8c4931ffd516b648a8a93bf
report   build/scripts/atpg/patterns.txt                    scan                 27,219,088  6c53233a3b50ac9ce3b70b6f3078fca25a83570a36132b56ae36b9206099d380
report   build/scripts/atpg/report.txt                      scan                 1,329       858fedc3474dacabb0a5a58d7ec73e9b1af7d17f57063131c3136aba26a3de97
report   build/scripts/atpg/responses.txt                   scan                 78,200      e99e2f80c6d90b383b6fedc31fc04ae6fdc5568baa3bba036f9a3378a312a1a7
report   build/scripts/atpg/status.txt                      scan                 3,533,701   0473632d74f6d8daada80a3a90a9f4d272e396362e67b6d409a93c78c1cb8ddc
report   build/scripts/handoff/bist_report.rst              bist                 6,270       9377667ddef8553ad441308ebb8f71319f2f68a1e72867b4e23596dff5c98d97
======== ================================================== ==================== =========== ================================================================

2. Missing
==========

Every expected file and report was found.
