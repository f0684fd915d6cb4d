# written by scripts/views_manifest.py (make manifest REV=d8c RUN=d8c-r5); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,175518150,22a9dcd00e5e33242afb0f885751c824efd9f97198718a6ee56131007c7892b5,d8c-r5,f148dbf6f303
askim_rre.lef,134283,ffc75675d30ff312d72a890ea56feade3551bc480d71b73d22c670ee961717cf,d8c-r5,f148dbf6f303
askim_rre.v,10780365,25bfea77f6614682f25621b148d17c374283dc356f4a3d136bb82e8a4e4275aa,d8c-r5,f148dbf6f303
askim_rre_ss.lib,2215407,dc337dcffcf6e0e4ddd8718dca4567cf20d8b6506fd9145fa45ae66471fedc89,d8c-r5,f148dbf6f303
askim_rre_ss.spef,171884483,a8b8168cdee0d8b761efbf996ecc32c997d595fc9c93c45ec6a6c7e4e25aca2d,d8c-r5,f148dbf6f303
askim_rre_tt.lib,2274452,e7f6405f1c4f09cfed2b537d7c260fc9f14cccfbdde3f9cf6bb00924c6a942c2,d8c-r5,f148dbf6f303
askim_rre_tt.spef,171884483,a8b8168cdee0d8b761efbf996ecc32c997d595fc9c93c45ec6a6c7e4e25aca2d,d8c-r5,f148dbf6f303
askim_rre_ff.lib,2217292,f1e08d40093d2b03c733378e49fbb96865711658f37f086f9151ec346f443c68,d8c-r5,f148dbf6f303
askim_rre_ff.spef,171884483,a8b8168cdee0d8b761efbf996ecc32c997d595fc9c93c45ec6a6c7e4e25aca2d,d8c-r5,f148dbf6f303
askim_rre_func.sdc,374823,11977cf0a0257e695a39ea285fc93483164d45956a5655692d9bb7cfd5e759e0,d8c-r5,f148dbf6f303
askim_rre_shift.sdc,375667,a53af6a8f94b6fb65fa63c60b63b31442404b9a52581efb0dabd9f51752fb9fc,d8c-r5,f148dbf6f303
askim_rre.def,167420044,6dc3b269a3fdb67774aabae675717c2f1692736e9220b51456581cc9271602c5,d8c-r5,f148dbf6f303
