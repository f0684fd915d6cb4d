# written by scripts/views_manifest.py (make manifest REV=d8l RUN=d8l-r2); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,214906776,8583823e970a68cad6ecc78f3e906b3372d3dcd785dab364231c154c0aa47b18,d8l-r2,feee175b2eb3
askim_rre.lef,134967,c8b8f2927d181eb2ed46abac890b1bd2c458b2757d69033ebc88e121ae5f6e72,d8l-r2,feee175b2eb3
askim_rre.v,10485803,74ed717a7d2108b8a7230cb02edbba94c1f4f16fab4c3aa4fd081e1691cb43e6,d8l-r2,feee175b2eb3
askim_rre_ss.lib,2313349,bea9d72d4bb0f860e8e99579206914f53ca139366db94f57c74e25ee35b47844,d8l-r2,feee175b2eb3
askim_rre_ss.spef,163932973,e3de9594d7b9398dea24c3764709f8d2d1e567d62e1f75b948c66daa71e13b9b,d8l-r2,feee175b2eb3
askim_rre_tt.lib,2260656,c6a32e4f2941472f004cfcba7b0713997459b6bb0d968260d42c01e6b7ccb5af,d8l-r2,feee175b2eb3
askim_rre_tt.spef,163932973,e3de9594d7b9398dea24c3764709f8d2d1e567d62e1f75b948c66daa71e13b9b,d8l-r2,feee175b2eb3
askim_rre_ff.lib,2221740,d0bf791cf10fdeedc0ea06e09704b18d23e94733fa77ed3514477711b3de5b54,d8l-r2,feee175b2eb3
askim_rre_ff.spef,163932973,e3de9594d7b9398dea24c3764709f8d2d1e567d62e1f75b948c66daa71e13b9b,d8l-r2,feee175b2eb3
askim_rre_func.sdc,373139,cbc525c08f8d32599d4ad9a16f6047d22706faf4561a310d691635dbda824cca,d8l-r2,feee175b2eb3
askim_rre_shift.sdc,373983,f7e2b5aa387779f6c23c176575891dd2de391f0cb82ae842e28440fa3e4a82aa,d8l-r2,feee175b2eb3
askim_rre.def,216316809,2e2607078f0bb646bee09ac6ff43cbb86a493c885ea5c79854b65f9e4aee4b8e,d8l-r2,feee175b2eb3
