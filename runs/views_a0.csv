# written by scripts/views_manifest.py (make manifest REV=a0 RUN=r19); the views themselves are not in git
file,bytes,sha256,run,commit
askim_rre.gds,179223472,ca3bb12ac6c921f2b8f208400c326b0035d7331a5c983dbb758f2663054efceb,r19,a8f6601ced6a
askim_rre.lef,134279,373034748878385d3c2629afc8e01bf5dee0706a40431332a9c47f5be7053046,r19,a8f6601ced6a
askim_rre.v,9380677,50bb92803c43acbcc6ad8c145a9475872c2124b1ac5eb9b0558e5cf55852a0a4,r19,a8f6601ced6a
askim_rre_ss.lib,2251941,8869ed81f76738cbecb7997a4b97909043e3523e545831d7dc2834a3257bd3b6,r19,a8f6601ced6a
askim_rre_ss.spef,134640410,5d0f1321ff5b6e39a02e90c7828fa5ee29c44216e23f334a71bd557914e96573,r19,a8f6601ced6a
askim_rre_tt.lib,2275943,85c7c89e03f483d146545072ee7037c36bf7381e590a189336c2d640d6dbcf47,r19,a8f6601ced6a
askim_rre_tt.spef,134640410,5d0f1321ff5b6e39a02e90c7828fa5ee29c44216e23f334a71bd557914e96573,r19,a8f6601ced6a
askim_rre_ff.lib,2230437,791b82250bec69ce0605342ab846759aca653da06ab542af260cacf2fd22179b,r19,a8f6601ced6a
askim_rre_ff.spef,134640410,5d0f1321ff5b6e39a02e90c7828fa5ee29c44216e23f334a71bd557914e96573,r19,a8f6601ced6a
askim_rre_func.sdc,405135,ec9e7c4a5ae23e4936086c80471ac90d8a1605f7b4039c389b84b47d4414450c,r19,a8f6601ced6a
askim_rre_shift.sdc,405979,cb759422ec7c760b2071d1acc8a767d4d2be35e497b221bb6bd537a2b895ee86,r19,a8f6601ced6a
