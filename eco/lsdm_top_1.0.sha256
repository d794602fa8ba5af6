# Hashes of the top's 1.0 files, written by scripts/check_part_frozen.py --write
# from the development build of run eco_parity, whose files are byte-identical to those
# of run release (release 1.0, commit dcbecf5) and run release_1_1, the GDS identical in
# geometry. Kind gds hashes geometry.
8dc9e65cfdba354b5f6dd7f960d425cdac1e63deff038eae68677f2b202d2419  file  lsdm_top/synth.v
262f544d3aa9c32ae98da79f45414cb43a6e3df1dd84536c1347fd2bac21b7ba  file  lsdm_top/final.v
b6ab04a5ca139471800e229ead23bb6fcfcacf17362a17130aa7370c880a378e  file  lsdm_top/final.def
7c9b49bb484f404815d419922f490642aa895ead4b61ea3911c7a68074e26d7e  file  lsdm_top/final.spef
16850f5991bc9acb3b80b96345e2c1157cb8cd94b72e03324c72ca64fa47a338  file  lsdm_top/lsdm_top.slow.lib
9fb81c2507eb9d172045947dc02fb7865097e7545a00db3eff446a97b8152165  file  lsdm_top/lsdm_top.typical.lib
3448059990f9a7eb32f2c3a6dce18fe30b6bfa3444d885bdaebdc0e5492368a3  file  lsdm_top/lsdm_top.fast.lib
cd843b6085e105e7f4087c035219df6709ab34de71ab256603525bccc8fb00c9  gds   lsdm_top/final.gds
262f544d3aa9c32ae98da79f45414cb43a6e3df1dd84536c1347fd2bac21b7ba  file  views/lsdm_top/lsdm_top.v
7c9b49bb484f404815d419922f490642aa895ead4b61ea3911c7a68074e26d7e  file  views/lsdm_top/lsdm_top.nominal.spef
3c66ccb9dc84867822523f891d7b7ea72dffe726eaf9ed71fc0f56cb5b45b083  file  views/lsdm_top/lsdm_top.lef
33875b5a659c706cf8ed0ad746ef90168ed9fc243d175772ba1465c410523b67  file  views/lsdm_top/lsdm_top.slow.lib
9eb01930d01a51abc68f99e7bef49300d5fea3f8f1e10582d8328449ae918e06  file  views/lsdm_top/lsdm_top.typical.lib
95d79ad7e4ddba2a7a1492fd9025a2ea8746720ee67d06f7d35ed12e5b0cf588  file  views/lsdm_top/lsdm_top.fast.lib
44c46126f221cd2bc1c4f0f7d09225a6bf5bec51bb855d8d925f83f14d3106ff  file  views/lsdm_top/lsdm_top.func.sdc
235833b54dbae6f449a4b34d5ea8986d301c4b16403b8482b76a3d2fa4e38117  file  views/lsdm_top/lsdm_top.shift.sdc
2cb7c5e03b9bc2d3002b62a1febb7ed49953551932c811c3154b71e9c41ba80b  file  views/lsdm_top/lsdm_top.func.slow.sdc
b081dfd7d4546ef3aaf1ad1bb434ed9c26b06cff599f96427d809c892536fbe9  file  views/lsdm_top/lsdm_top.func.typical.sdc
b336b99e31aa41a08ca69833db6ab2ead958ad18c0ae6bdd93569c3ba06fe855  file  views/lsdm_top/lsdm_top.func.fast.sdc
5a14623d7298b2b603ad3282b4e32cdc9fa412acc417514c58766543c910424e  file  views/lsdm_top/lsdm_top.shift.slow.sdc
7ccdcb4f2b62cb179cb52c7b6b0c567308c1a8665b6c89392df76d5d4efd5ba5  file  views/lsdm_top/lsdm_top.shift.typical.sdc
e844724beaf23fc4f858266563869ba20d7f41a71d67780072b9baec5a92e9b3  file  views/lsdm_top/lsdm_top.shift.fast.sdc
be2266e4a1295c5e3dd163c5f3ceb1f0b5066b724b4703c8c61ee9663a481f01  file  views/lsdm_top/lsdm_top.notes.txt
cd843b6085e105e7f4087c035219df6709ab34de71ab256603525bccc8fb00c9  gds   views/lsdm_top/lsdm_top.gds
