# written by scripts/views_manifest.py (make manifest REV=a0 RUN=r21); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,175510252,c92f5b658139ac234ee3ec7b3389e29ef814daf9ce4cd6973da811fc313e998d,r21,de881430f1d1
askim_rre.lef,134283,ffc75675d30ff312d72a890ea56feade3551bc480d71b73d22c670ee961717cf,r21,de881430f1d1
askim_rre.v,9045749,e580e43961b7bf1ea3198424fd4ef8733e1080b830cdc1cc1b8f006b3861cdf9,r21,de881430f1d1
askim_rre_ss.lib,2212870,613d95dd1d24a954029fcd8b81e3c61f3861c44b49546f7181df31feef88d554,r21,de881430f1d1
askim_rre_ss.spef,130793236,e4e2c4272182598f718ab7da0524675c83cdd35dd732207220950f122ae59ad2,r21,de881430f1d1
askim_rre_tt.lib,2258449,0778d25358c72bc15699e06a5d3b580f1aaf8e032bdbcd3df75f36818fb22437,r21,de881430f1d1
askim_rre_tt.spef,130793236,e4e2c4272182598f718ab7da0524675c83cdd35dd732207220950f122ae59ad2,r21,de881430f1d1
askim_rre_ff.lib,2227302,df44b140c8c99fdd6f77aae556e5e4d0905ad55fb03dbee248dbb999c4131f61,r21,de881430f1d1
askim_rre_ff.spef,130793236,e4e2c4272182598f718ab7da0524675c83cdd35dd732207220950f122ae59ad2,r21,de881430f1d1
askim_rre_func.sdc,376507,385ceb2e6a905d4b11c37895664ed3825d0446202d98dc26244b7a4ea35edbfa,r21,de881430f1d1
askim_rre_shift.sdc,377351,d4f559fae71ae683b4a9f439fd2d168f151bf6966f7a4d2c37d9533444e047af,r21,de881430f1d1
askim_rre.def,175361172,0f2d665aba7407fd7e75626de10f7c5adc581a35af8a52012ca8788e0db03e38,r21,de881430f1d1
