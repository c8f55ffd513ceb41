part,file,kind,bytes,sha256
hand-off,ccl_chip/ccl_chip.gds,GDS,212902690,8fcba9664513e939162fa9a3a7cb1d4b52cf10a60ce8d907365936248002ce98
hand-off,ccl_chip/ccl_chip.lef,LEF,234066,2d064f95c9dc8f7915d210425aa8750c4574bce8804cec23ea20e30b18bce331
hand-off,ccl_chip/ccl_chip.v,netlist,5639872,893e3c62eacab4bb420e8950c23f51434e845243b15178b01b738a9155b5c810
hand-off,ccl_chip/ccl_chip_fast.lib,Liberty fast,31014,0ff58ff7c75963bd6d143b5c2ce751b797fddcb54f8006c8f648cb9cad75d2dc
hand-off,ccl_chip/ccl_chip_fast_1p32V_m40C.spef,SPEF fast_1p32V_m40C,37208005,8f53245177e24afd877d4f866b281c376147209520a42584bfc9949e32514993
hand-off,ccl_chip/ccl_chip_slow.lib,Liberty slow,31015,74b130da2da0096bc711be823ffc54a82938e6af8e91030eae573a9644b7411f
hand-off,ccl_chip/ccl_chip_slow_1p08V_125C.spef,SPEF slow_1p08V_125C,37208005,0aaa0a16fefec3bc835b3b11e475e47a2a12a0e85533029b2fc54c9f7c1074a2
hand-off,ccl_chip/ccl_chip_typ.lib,Liberty typ,31013,32f5810f7a5ddd5f1bc0ef0e617953773b98c074b1c1955b56aca4dcc61b1548
hand-off,ccl_chip/ccl_chip_typ_1p20V_25C.spef,SPEF typ_1p20V_25C,37208002,fe25c73ba530adca9bce78222591a7f3fea7bc636ca7485fc6e12717fcdda82c
hand-off,ccl_chip/fast.log,other,368,a1a13e3a6227906c31fcbfada614cc306cfbab0f8f7952ea56043dce21d35c4d
hand-off,ccl_chip/func.sdc,SDC func,7154,2427d4d6fbb90d74c01355b2a1e6e05803baefee0bf4070a6103e04d8d0bd592
hand-off,ccl_chip/mbist.sdc,SDC mbist,7737,6d37c598371148e24515cae229fb81fdbf4a2c130d166d9b7e3a657327bbb48b
hand-off,ccl_chip/shift.sdc,SDC shift,3198,f8ab75caec22897b3c04f7287f53b276d7d755acd67290fffb5518afbb837d8b
hand-off,ccl_chip/slow.log,other,411,e9a5eae5c9c450c4140f53e1f5896d37e1b46c0b9b7c005d1165f6268cee92cb
hand-off,ccl_chip/typ.log,other,367,ff3cdac48b55a86ee01ee2863226619c78e06c2525d611ee0ebc7024f58b18a4
hand-off,defect_labeler/defect_labeler.gds,GDS,18235338,26087676a72d016f766161922263677420059f910156601f36793956a3c93641
hand-off,defect_labeler/defect_labeler.lef,LEF,175193,cfdc1347df512b9e86f0c6547b6aecc601025c2c7c5709fd66f7cbd04cc4cdd7
hand-off,defect_labeler/defect_labeler.v,netlist,1792303,f722d1ac5b26c1b5694e6ab0cf05b1d6b09e87cda9667b0b8c02d065f94c5322
hand-off,defect_labeler/defect_labeler_fast.lib,Liberty fast,164300,053df6fb6068de766e43bfc16345baf7ae82506bae7235f15a6faa3c15b7914c
hand-off,defect_labeler/defect_labeler_fast_1p32V_m40C.spef,SPEF fast_1p32V_m40C,13971088,15e34d2a542bccf2ab12e3f90afd41db7aa82524e1ee608d3cae9f0a77c86d9c
hand-off,defect_labeler/defect_labeler_slow.lib,Liberty slow,164291,e5ce38f3b567c967d4a530fdf777b34323949fd1be61a8dae6e9ddee0b88447d
hand-off,defect_labeler/defect_labeler_slow_1p08V_125C.spef,SPEF slow_1p08V_125C,13971088,e0da4e39f382e944444d02f50231f0c56456550a81bdc48938b4320f52ee3c2a
hand-off,defect_labeler/defect_labeler_typ.lib,Liberty typ,164290,e132e371f1596f3c447f3db336b05e50de97277f0f2c5ff65c956b2dba415ecd
hand-off,defect_labeler/defect_labeler_typ_1p20V_25C.spef,SPEF typ_1p20V_25C,13971085,aa52bfa1cb1716cd515cb44ffb3d91da6cba0bab5b6fa3701c4e774d4f121839
hand-off,defect_labeler/func.sdc,SDC func,2257,212a448ecf3dbbb6c460d3ec4e100ae06016538c49e5e905ed1ca9f95748ad15
hand-off,defect_labeler/mbist.sdc,SDC mbist,2250,7c0b7cf7d2aba6565ef95b05f7a6498691e32315add1506fb6c0000b8cf3bc63
hand-off,defect_labeler/shift.sdc,SDC shift,2178,a3bbf7de0ed51b730280f65b3adba322da8de54996e7c6bfbd1336f949dede70
hand-off,object_labeler/func.sdc,SDC func,2259,a8aaec239add53a1df7a424a54c4cd20712bd72aa61eeaf9f9fa09cbfe756ac7
hand-off,object_labeler/mbist.sdc,SDC mbist,2252,9e11c8a64e8345da777c925ac4c377d75a545b715c7acd58ccad6dd07e988a8c
hand-off,object_labeler/object_labeler.gds,GDS,19169420,1b8980a6deeea127e99d6e6113c7ff1d509ac86da824092361d1bea52c0e8e50
hand-off,object_labeler/object_labeler.lef,LEF,169186,9ec4b546d47ea84e92a17447d5ecc2b8ff051aab784a8e9246e2cd90c8edd808
hand-off,object_labeler/object_labeler.v,netlist,1903020,3ffa1e0045214090d943412fb9a0904fd8ef42c8f67073316d72563ca6e008cb
hand-off,object_labeler/object_labeler_fast.lib,Liberty fast,240191,11188723eec0e31319b13fac0843439ca2c6180a80add8e617c80e13adec26de
hand-off,object_labeler/object_labeler_fast_1p32V_m40C.spef,SPEF fast_1p32V_m40C,15334730,4f15198db6e05c54685156bca99c5999c6b67844758fbbfdd68e531c447a8601
hand-off,object_labeler/object_labeler_slow.lib,Liberty slow,240183,15654bacc84c3d74f6fae340b1ba67e049180812db273e14807530f6e30d6dc2
hand-off,object_labeler/object_labeler_slow_1p08V_125C.spef,SPEF slow_1p08V_125C,15334730,7734f5c71acc2e72fbacace5a7b2a3465d51edc3b0404f80ff6bee14451570b1
hand-off,object_labeler/object_labeler_typ.lib,Liberty typ,240183,acf7af881b8cdd71a1bcf23fbb71595ac5ab5d9e505fe670ee931d94b3411038
hand-off,object_labeler/object_labeler_typ_1p20V_25C.spef,SPEF typ_1p20V_25C,15334727,a0edb1e76c6f51a3a844658710144df66a55c7722a245ec1ef7568e2288ac727
hand-off,object_labeler/shift.sdc,SDC shift,2180,a56f654a8269ae0707970739eb4c70ef229498b464f66652254904cd40443298
report,build/scripts/handoff/pads.csv,pad_list,4967,0a57dfb658f8e2a0d6ec2689c2449636dc39633ef55b91c3ab46dbccb3c8629e
report,build/scripts/handoff/pads.rst,pad_list,6187,4a9e6b5da68f4b38d44dd7298351f5a43f92c984f4d7111780af1c5d8474682f
report,build/scripts/atpg/report.rst,scan,920,e5a07121b3326af52c51ab1a706e76907618a3130877090a086457b41166b175
report,build/scripts/atpg/classes.txt,scan,1909917,ae4f51a8661e00ced685813773b421f921934c75b4e5ed4aff2bbc90eb5d41cc
report,build/scripts/atpg/cubes.txt,scan,24704,fd7b2b772f03cacff5ab306cbfa846b766d54c4a611761cba13a6c13522d314e
report,build/scripts/atpg/model.txt,scan,9259933,5108eeeb6357eeab66d9b371ec7e4cb932ced2c5ea52f0d2d918e9cd192ec39c
report,build/scripts/atpg/patterns.txt,scan,28274179,61f4306e411ba2411a8d8c263bba0fbe1b3cb6b4ce10fd1658e4592d1d7903c7
report,build/scripts/atpg/report.txt,scan,1329,d772aa263af267685e2d03ee2b88cc9a403a8e1771ea5c3d304dba2e0eb25329
report,build/scripts/atpg/responses.txt,scan,77312,d1f784a0b08d64a6ef56b5c9acb06b5dd009e1c0fb9942d3c2c3fd8f6f2de438
report,build/scripts/atpg/status.txt,scan,3527004,0b4d6af1b0560f5e5abebe3e232bc3a9a1e155eb4ba65ac0f85cfc3877d1e9ff
report,build/scripts/handoff/bist_report.rst,bist,6271,790e2df8e2fb02d8c3f3737368f7633611ec1da9cb56e99cb3798d51247ab5f6
