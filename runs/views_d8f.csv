# written by scripts/views_manifest.py (make manifest VARIANT=d8f RUN=d8f-r5); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,214281690,ffa8b026de3b3e152e9962ac01c64893872cf5d0ac2d762edaff1cd6db26e199,d8f-r5,43caed466a53
askim_rre.lef,134967,c8b8f2927d181eb2ed46abac890b1bd2c458b2757d69033ebc88e121ae5f6e72,d8f-r5,43caed466a53
askim_rre.v,10459133,1179375fddd72836674300c891f8360a5454cd3df0b78907e9ce3dfc956eee29,d8f-r5,43caed466a53
askim_rre_ss.lib,2288016,6aa989e4525089a8e44de8a87c13e9e830a3aabdd03b0e5449dc9902faccfbef,d8f-r5,43caed466a53
askim_rre_ss.spef,164797583,5a3f75198c1d5c87f1b0087c5b5d78e44d56bf0809a15a610ffe58ded258e416,d8f-r5,43caed466a53
askim_rre_tt.lib,2232242,621ad67880a5146c777b933fe2a985507c48b52a369a9817d87703a5268b1b6f,d8f-r5,43caed466a53
askim_rre_tt.spef,164797583,5a3f75198c1d5c87f1b0087c5b5d78e44d56bf0809a15a610ffe58ded258e416,d8f-r5,43caed466a53
askim_rre_ff.lib,2204761,3d95ec8197d41003b49d50db114284bb608180669c65d1002aa4420fb8df0d54,d8f-r5,43caed466a53
askim_rre_ff.spef,164797583,5a3f75198c1d5c87f1b0087c5b5d78e44d56bf0809a15a610ffe58ded258e416,d8f-r5,43caed466a53
askim_rre_func.sdc,371455,0f65fcf9ddc760b38514e4cb6a81ab4bf174a225c90dff0d9da0c43a26a4b2d7,d8f-r5,43caed466a53
askim_rre_shift.sdc,372299,f264b0714f6aa1c266569b8bd44cae03b136ab22cd722613c8603573bf62e8e9,d8f-r5,43caed466a53
askim_rre.def,215857259,188e8f61c612d4db45c8aa4bcb6da00d3ef0b261a3348a1d3f038bdc3103168d,d8f-r5,43caed466a53
