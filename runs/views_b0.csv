# written by scripts/views_manifest.py (make manifest REV=b0 RUN=r21-b0); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,175547594,7b93e542c902e816d4abcf68bf7f92297e0fd6d80b09f1689a69e2e03c9fef26,r21-b0,ee488d3f2c54
askim_rre.lef,134283,ffc75675d30ff312d72a890ea56feade3551bc480d71b73d22c670ee961717cf,r21-b0,ee488d3f2c54
askim_rre.v,9046850,663a8b1c56cc82a132b729acbf2d6e485d4bf7e9f58eb94054c72a75ef154fe5,r21-b0,ee488d3f2c54
askim_rre_ss.lib,2212837,bfa19644a805b5c28d978ffc4a5c6376457783c4e78f1dddb2a0090999c6bc8a,r21-b0,ee488d3f2c54
askim_rre_ss.spef,130828730,02e98485d2908615eec7a008a168d5ed27506b4cbdd9903cbecfb31a5c93820f,r21-b0,ee488d3f2c54
askim_rre_tt.lib,2258552,52fb5124cd6cc17f2b1b8ee6975884a78111a34b103e3df214351a993e13c903,r21-b0,ee488d3f2c54
askim_rre_tt.spef,130828730,02e98485d2908615eec7a008a168d5ed27506b4cbdd9903cbecfb31a5c93820f,r21-b0,ee488d3f2c54
askim_rre_ff.lib,2227408,aa893464ca355a6ac89a57311b28c6d87cadce689224478c3a77d61787297899,r21-b0,ee488d3f2c54
askim_rre_ff.spef,130828730,02e98485d2908615eec7a008a168d5ed27506b4cbdd9903cbecfb31a5c93820f,r21-b0,ee488d3f2c54
askim_rre_func.sdc,374823,3f80c9055547ffd1ac5f0533314a6bac254ad9a2c5027af05334647969605e0b,r21-b0,ee488d3f2c54
askim_rre_shift.sdc,375667,2ede7215597d203723e823e0ccc2e59035e6cc2cda675bb535ddd55d782c193a,r21-b0,ee488d3f2c54
