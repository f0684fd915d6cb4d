# written by scripts/views_manifest.py (make manifest VARIANT=d8 RUN=d8-r5); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,214230274,ddb7e031e3cd1cbf617663ce33235d4a69317670d91cefe3d370c682c3c0fc1d,d8-r5,007f2efd9861
askim_rre.lef,134967,c8b8f2927d181eb2ed46abac890b1bd2c458b2757d69033ebc88e121ae5f6e72,d8-r5,007f2efd9861
askim_rre.v,10393330,0880a0dd1d8a83e8d139fbba59d9bd80351eb27b2ae226aff046305a3785059f,d8-r5,007f2efd9861
askim_rre_ss.lib,2271067,38385c71159ad2d2c5ed83c9075c6f93bfb23bcd0a8f8e001c4df1d31039b113,d8-r5,007f2efd9861
askim_rre_ss.spef,163434349,158f7a459ffd0c83291b3c2cd477684f80932d9788a240e73f938b5ee9370bd6,d8-r5,007f2efd9861
askim_rre_tt.lib,2271004,e9cacacaf269c00dd00c58fe74e6d9e5e87a296558fb5fce9b989e731ce9067f,d8-r5,007f2efd9861
askim_rre_tt.spef,163434349,158f7a459ffd0c83291b3c2cd477684f80932d9788a240e73f938b5ee9370bd6,d8-r5,007f2efd9861
askim_rre_ff.lib,2229571,88ad6004f60bbbecb9b4c05a929db0f734e475e22d4a5203fae87e2075b3a449,d8-r5,007f2efd9861
askim_rre_ff.spef,163434349,158f7a459ffd0c83291b3c2cd477684f80932d9788a240e73f938b5ee9370bd6,d8-r5,007f2efd9861
askim_rre_func.sdc,376507,0d35c5f7194ec9a2ec5411cc7654772d6b917e1cad572ee0eb15f8de18c01b7b,d8-r5,007f2efd9861
askim_rre_shift.sdc,377351,9df46953678b54b29bccae12149444f12d375a60781826952aa5650a43271299,d8-r5,007f2efd9861
askim_rre.def,215902197,f68ebc13403c698c4c3e3862face27f55cabe05984e8d1e587e02b80e862ca43,d8-r5,007f2efd9861
