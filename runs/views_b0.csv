# written by scripts/views_manifest.py (make manifest REV=b0 RUN=r21-b0-beat); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,175592446,e809f924db634011d667f44461f6bb05fcf06d19438bbc3e680834ec873599d3,r21-b0-beat,de881430f1d1
askim_rre.lef,134283,ffc75675d30ff312d72a890ea56feade3551bc480d71b73d22c670ee961717cf,r21-b0-beat,de881430f1d1
askim_rre.v,9047026,a15c5e199c291eaa7327b965972da247d18a5630674fa9c8ae2940c3f4ad8fd4,r21-b0-beat,de881430f1d1
askim_rre_ss.lib,2212751,c93f96f7f9c5f22e508896570acaa38bd1063c1f2a0eb0f7292629cd5d133641,r21-b0-beat,de881430f1d1
askim_rre_ss.spef,130952016,bb943fe0f6734508de70e7dd810db0125d6980110a1710ea4ab2c019dea1afb4,r21-b0-beat,de881430f1d1
askim_rre_tt.lib,2258362,6364c0e48aeccd0104537618aa3cf1f4811e0c960c13de1736864fc217ca0b10,r21-b0-beat,de881430f1d1
askim_rre_tt.spef,130952016,bb943fe0f6734508de70e7dd810db0125d6980110a1710ea4ab2c019dea1afb4,r21-b0-beat,de881430f1d1
askim_rre_ff.lib,2227567,3fb8da8424fba3ff0e494b18e3d5104a70b55720eed595dff49fc9176fda32e0,r21-b0-beat,de881430f1d1
askim_rre_ff.spef,130952016,bb943fe0f6734508de70e7dd810db0125d6980110a1710ea4ab2c019dea1afb4,r21-b0-beat,de881430f1d1
askim_rre_func.sdc,366403,9dad341dfc61ba59920a514719008329855fdefc347f12ec6fbcc6f73a830c12,r21-b0-beat,de881430f1d1
askim_rre_shift.sdc,367247,780ce5751cdc8510f86f8896a151e0dd12647c58c924f8ea4eac0ae3472ddf4a,r21-b0-beat,de881430f1d1
askim_rre.def,175423032,fe9589f6fc90852b38ec1dc311e4b61f7ba0884bd91b429b108f61e801d5c861,r21-b0-beat,de881430f1d1
