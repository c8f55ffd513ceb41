part,file,kind,bytes,sha256
hand-off,ccl_chip/ccl_chip.gds,GDS,213402924,cf19d3aa932ff1c4fd3ebf987fb74890492bfc88a534cade60dc88be9dfdaba7
hand-off,ccl_chip/ccl_chip.lef,LEF,241814,7a73bd66e3a703439f39ba1695386762f9c969c549f11dd22d53050938c33c38
hand-off,ccl_chip/ccl_chip.v,netlist,5796763,bb4fd8b024b387ad5ded02d7ae10cc6c2580deff13dc2ed9fd4034808fc13b25
hand-off,ccl_chip/ccl_chip_fast.lib,Liberty fast,30683,ffff47e0d40a2e3817670afa2fb4486c0d1ee9e86145a256ecd76258a9286bf9
hand-off,ccl_chip/ccl_chip_fast_1p32V_m40C.spef,SPEF fast_1p32V_m40C,37931293,54467da795e5c1a84d7905a974c5bfa2f22a87b024a4eb2c89dc4c47c1e1dd3d
hand-off,ccl_chip/ccl_chip_slow.lib,Liberty slow,30682,114cb62ac5df2be688fe8acdd2136cf25b9b2281b1fd3386e59f4288112b113d
hand-off,ccl_chip/ccl_chip_slow_1p08V_125C.spef,SPEF slow_1p08V_125C,37931293,c3a8e902545abe6a502b8133275a70bebbaa62dd31bcf48e59454ce7e0741b76
hand-off,ccl_chip/ccl_chip_typ.lib,Liberty typ,30680,fbfa2b588e4d13d7105a261d5c38a1ad95bddd1d9c0b25987dad2e71808bb404
hand-off,ccl_chip/ccl_chip_typ_1p20V_25C.spef,SPEF typ_1p20V_25C,37931290,9957138cee549f675e0df6066c9cb6a270e48bd56ff98456744d0258c08e2d06
hand-off,ccl_chip/fast.log,other,368,03c4b9f73b56cf39e6f07f678e53e730dee9f9d3a8e73ccc6bc5f945f265d73d
hand-off,ccl_chip/func.sdc,SDC func,7154,2427d4d6fbb90d74c01355b2a1e6e05803baefee0bf4070a6103e04d8d0bd592
hand-off,ccl_chip/mbist.sdc,SDC mbist,7737,6d37c598371148e24515cae229fb81fdbf4a2c130d166d9b7e3a657327bbb48b
hand-off,ccl_chip/shift.sdc,SDC shift,3198,f8ab75caec22897b3c04f7287f53b276d7d755acd67290fffb5518afbb837d8b
hand-off,ccl_chip/slow.log,other,411,2098e9db6c95ebe8e13cc369566c6077ee04d7df836806f75cff2583b1d9769e
hand-off,ccl_chip/typ.log,other,367,b5a3911777e406bd2796617a0f3b68d55307b755dc1423cbf0968ee41af64e73
hand-off,defect_labeler/defect_labeler.gds,GDS,18235338,91ebc5eec01be5640c923185947bcf6ab0f02c266151a1fd6e87d3996a8ebae3
hand-off,defect_labeler/defect_labeler.lef,LEF,175193,cfdc1347df512b9e86f0c6547b6aecc601025c2c7c5709fd66f7cbd04cc4cdd7
hand-off,defect_labeler/defect_labeler.v,netlist,1792303,f722d1ac5b26c1b5694e6ab0cf05b1d6b09e87cda9667b0b8c02d065f94c5322
hand-off,defect_labeler/defect_labeler_fast.lib,Liberty fast,164300,053df6fb6068de766e43bfc16345baf7ae82506bae7235f15a6faa3c15b7914c
hand-off,defect_labeler/defect_labeler_fast_1p32V_m40C.spef,SPEF fast_1p32V_m40C,13971086,14b9c47066735462d9ea5479ecb2901e14d1646418de31c46b5dbc4a7207f31b
hand-off,defect_labeler/defect_labeler_slow.lib,Liberty slow,164291,e5ce38f3b567c967d4a530fdf777b34323949fd1be61a8dae6e9ddee0b88447d
hand-off,defect_labeler/defect_labeler_slow_1p08V_125C.spef,SPEF slow_1p08V_125C,13971086,cc4c2463c5c1508546fb7a20c986a27e2a4790ea09c0db91ea29f1088aff0e3c
hand-off,defect_labeler/defect_labeler_typ.lib,Liberty typ,164290,e132e371f1596f3c447f3db336b05e50de97277f0f2c5ff65c956b2dba415ecd
hand-off,defect_labeler/defect_labeler_typ_1p20V_25C.spef,SPEF typ_1p20V_25C,13971083,527e10c47bbd53f555202fb7be6236b440b6a3a9aabc05f46eb291378ff0946d
hand-off,defect_labeler/func.sdc,SDC func,2257,212a448ecf3dbbb6c460d3ec4e100ae06016538c49e5e905ed1ca9f95748ad15
hand-off,defect_labeler/mbist.sdc,SDC mbist,2250,7c0b7cf7d2aba6565ef95b05f7a6498691e32315add1506fb6c0000b8cf3bc63
hand-off,defect_labeler/shift.sdc,SDC shift,2178,a3bbf7de0ed51b730280f65b3adba322da8de54996e7c6bfbd1336f949dede70
hand-off,object_labeler/func.sdc,SDC func,2259,a8aaec239add53a1df7a424a54c4cd20712bd72aa61eeaf9f9fa09cbfe756ac7
hand-off,object_labeler/mbist.sdc,SDC mbist,2252,9e11c8a64e8345da777c925ac4c377d75a545b715c7acd58ccad6dd07e988a8c
hand-off,object_labeler/object_labeler.gds,GDS,19169420,597a554048065f44b2f6858474436fbbc8d711aa59c407d3ec5fbeb4c9ac5328
hand-off,object_labeler/object_labeler.lef,LEF,169186,9ec4b546d47ea84e92a17447d5ecc2b8ff051aab784a8e9246e2cd90c8edd808
hand-off,object_labeler/object_labeler.v,netlist,1903020,3ffa1e0045214090d943412fb9a0904fd8ef42c8f67073316d72563ca6e008cb
hand-off,object_labeler/object_labeler_fast.lib,Liberty fast,240191,11188723eec0e31319b13fac0843439ca2c6180a80add8e617c80e13adec26de
hand-off,object_labeler/object_labeler_fast_1p32V_m40C.spef,SPEF fast_1p32V_m40C,15334728,42b19a91c231e127e728a3d0aec1c8b009c2f5942779f66ddd1e8e55da3e6f89
hand-off,object_labeler/object_labeler_slow.lib,Liberty slow,240183,15654bacc84c3d74f6fae340b1ba67e049180812db273e14807530f6e30d6dc2
hand-off,object_labeler/object_labeler_slow_1p08V_125C.spef,SPEF slow_1p08V_125C,15334728,8c1dd62510383928527ddd07ef9ab4e045a0cc168b75bd3731fe14407d33e436
hand-off,object_labeler/object_labeler_typ.lib,Liberty typ,240183,acf7af881b8cdd71a1bcf23fbb71595ac5ab5d9e505fe670ee931d94b3411038
hand-off,object_labeler/object_labeler_typ_1p20V_25C.spef,SPEF typ_1p20V_25C,15334725,f81aa04d2bf8c23f8069ae88cd207dde827a91334a1fdbac80de3a2172d492b9
hand-off,object_labeler/shift.sdc,SDC shift,2180,a56f654a8269ae0707970739eb4c70ef229498b464f66652254904cd40443298
report,build/scripts/handoff/pads.csv,pad_list,4967,0a57dfb658f8e2a0d6ec2689c2449636dc39633ef55b91c3ab46dbccb3c8629e
report,build/scripts/handoff/pads.rst,pad_list,6187,4a9e6b5da68f4b38d44dd7298351f5a43f92c984f4d7111780af1c5d8474682f
report,build/scripts/atpg/report.rst,scan,920,29f32202184472381b5cba919b2d8cfc3e4c0a088d64b3c97f0fb492d454749b
report,build/scripts/atpg/classes.txt,scan,1920802,e1080baf655ff2e3d39cbfdc40c110f2f1b47cc7855f60c34f3ec57f4f43f58e
report,build/scripts/atpg/cubes.txt,scan,579025,233ca715875e6a2ddcfee89f81a3449248b67e995b79804d9ee18ad709d30a93
report,build/scripts/atpg/model.txt,scan,9322367,a87be9b424645d36fd6f633b6a2eafbdac6188a1ef47ab948222348a7360456d
report,build/scripts/atpg/patterns.txt,scan,27199248,97556f12c04d348616a8a0bf4e88b0ca7a3618eb3b06070a477dbd5906782cf2
report,build/scripts/atpg/report.txt,scan,1329,dd51e1eab454c03cc9554f2006bcc24e96d23b57be8c0254f850cd4cc1b02a0b
report,build/scripts/atpg/responses.txt,scan,78312,7776717e88503137137bfbf55257dcdee0e8a22b2d4dbe6d51076dbbee5eec2c
report,build/scripts/atpg/status.txt,scan,3543391,7c0bc8d09c4f28e95f55b8d6b85ef9f390589e98778f438305a8bcf24508c521
report,build/scripts/handoff/bist_report.rst,bist,6275,345a4698ac5fea4417ef5e3ee1140c2be0f5a1bf801803d9166bf8312d938c76
