# Hashes of the ECO'd top's 1.1 files and of the 1.1 hand-off views of both levels, written
# by scripts/check_part_frozen.py --write from the development build of run eco_parity,
# whose files are byte-identical to those of run release_1_1 (release 1.1, commit a053d76),
# the GDS identical in geometry. Kind gds hashes geometry.
b776364e9e6cb7b9ee85a3b6cdb0a700df1ca7d295b6c67f958011786c21e303  file  lsdm_top_eco/synth.v
fc018a6f3298afe5f0af05803b063bc830a5e82cbfd92627fda5b55d0fc7f5f7  file  lsdm_top_eco/final.v
ce1c830b389cae18b054b0e8669374c69394c027fa0c151ff3cde365d1942306  file  lsdm_top_eco/final.def
c12004164d8801c5ead41ea7d38c908f963ef0cdd20241ad7e4373813c259598  file  lsdm_top_eco/final.spef
3b2bf394b1d8576c7260288a11bfeebf0c57862ff4164c2b252dea7613434fc1  file  lsdm_top_eco/lsdm_top.slow.lib
e328a23acb1bc5bbc18e07df4610a92b66ee5c4401719a4851e0293205986cbf  file  lsdm_top_eco/lsdm_top.typical.lib
6da72add737d4becdb3c73a6df801106b6a5ccda8c7341ac6a8de50da39843db  file  lsdm_top_eco/lsdm_top.fast.lib
99ae391cbf2454df29b54352c0b64409255e6774e650583cc92c91395a56b63b  gds   lsdm_top_eco/final.gds
fc018a6f3298afe5f0af05803b063bc830a5e82cbfd92627fda5b55d0fc7f5f7  file  eco/views/lsdm_top/lsdm_top.v
c12004164d8801c5ead41ea7d38c908f963ef0cdd20241ad7e4373813c259598  file  eco/views/lsdm_top/lsdm_top.nominal.spef
3c66ccb9dc84867822523f891d7b7ea72dffe726eaf9ed71fc0f56cb5b45b083  file  eco/views/lsdm_top/lsdm_top.lef
7ad17cb51c4208072848ebcb03bcc12bb1900b68877235d5ea105dcb1ab87f83  file  eco/views/lsdm_top/lsdm_top.slow.lib
dd331ddce007581bcc4aa58b7a38a5e7ade9cd897c48e8d5cb5fa74ea54c4da9  file  eco/views/lsdm_top/lsdm_top.typical.lib
ce0566e0e173899cf7dbd8bfb3c0b4a11e522984f3341b38f561ee060ea1309c  file  eco/views/lsdm_top/lsdm_top.fast.lib
f6b106708d9687d7d381714d7381d87eb5f868d556c5d97650242478797a29c8  file  eco/views/lsdm_top/lsdm_top.func.sdc
10be1c87f90275730d9ff2bfbbbe0d3739977ff31144c29b6ca7e28710a8438e  file  eco/views/lsdm_top/lsdm_top.shift.sdc
dd3f510d559a860593f58adb70289b41c066b9ac670a2e6017a7e0c1f66bc523  file  eco/views/lsdm_top/lsdm_top.func.slow.sdc
49fc3fcae4e2c0290481155bf219828b26aeaeadd0cd258a61ff6e5ec8300662  file  eco/views/lsdm_top/lsdm_top.func.typical.sdc
fc74451642dc02a931a3d494e85cd0ea73fdbb1cb4b65d7853980f8e810eb1ef  file  eco/views/lsdm_top/lsdm_top.func.fast.sdc
840ee9ac6316614c838ebb5004d5a8a91c786a8692ffa5d46cc55618f81537ca  file  eco/views/lsdm_top/lsdm_top.shift.slow.sdc
24e14f44a6aa7a570dd0bc567d745bf18f37a18d56f962bdd8b47e2390df1652  file  eco/views/lsdm_top/lsdm_top.shift.typical.sdc
739511221d0b3d950bc303ef00c4c7b4c202cdc1a51d79b2e9262af443051fa9  file  eco/views/lsdm_top/lsdm_top.shift.fast.sdc
be2266e4a1295c5e3dd163c5f3ceb1f0b5066b724b4703c8c61ee9663a481f01  file  eco/views/lsdm_top/lsdm_top.notes.txt
99ae391cbf2454df29b54352c0b64409255e6774e650583cc92c91395a56b63b  gds   eco/views/lsdm_top/lsdm_top.gds
506df1165831b7375a34466e6bfff0e1bc9a537c8278f2cabc910ddd791f5570  file  eco/views/lsdm_part/lsdm_part.v
5fb4e083586e8ca0cebfc389605cad67a83ee6f7c49ed20281b4143ac3f7f171  file  eco/views/lsdm_part/lsdm_part.nominal.spef
7b83ed195b766e97ce7b06bd8961d942fc7adaefcd315afc6c51711fc819b4b3  file  eco/views/lsdm_part/lsdm_part.lef
536111d630f17e639302e91f07feef9f3e546ce632337978a5ad3f923d9746d8  file  eco/views/lsdm_part/lsdm_part.slow.lib
90d27fd7c36f36b7db27a9b192539c0c68bd85bab40dab2c572213a98135b94a  file  eco/views/lsdm_part/lsdm_part.typical.lib
932eb57f46b008362d16ae25df30ee06d6a95384edb3700180df68f476b49a4f  file  eco/views/lsdm_part/lsdm_part.fast.lib
552be59c6c7e83cc1e376a823a099c8539a720433221312a2c23be315c544ada  file  eco/views/lsdm_part/lsdm_part.func.sdc
d7f6c3fd66ff789cff69d928252cfe95aec0033cd0bf89bf376285fdbcf04b89  file  eco/views/lsdm_part/lsdm_part.shift.sdc
62c4dc512550e373acfd870e98cb048d7905833242ad59515a9a518d05bd9b6f  file  eco/views/lsdm_part/lsdm_part.func.slow.sdc
9ae9c307954d90750abaf34acd272ae0ae93eb01d56b0bda0d755b52f89c9cf5  file  eco/views/lsdm_part/lsdm_part.func.typical.sdc
89dfb98d849dc7d46c2336e2cc8898eaf8200a0021dc1ee14935369618c8bc04  file  eco/views/lsdm_part/lsdm_part.func.fast.sdc
802bc09178afd54d98001ba74e7bcdf13e63a07f5eed3e1278b9549a57404921  file  eco/views/lsdm_part/lsdm_part.shift.slow.sdc
61c2174a8fefc828fa44bfe4806d518760e9d79383d937b717ad9279f124ebea  file  eco/views/lsdm_part/lsdm_part.shift.typical.sdc
51fb3d6aa8339dda4be305abd7fcccac4624488b5fc081de86ca31afb29397fd  file  eco/views/lsdm_part/lsdm_part.shift.fast.sdc
a3862fbe73f23d8564bd3e08e6c40a28178fe68ab525fdd304383f5d3627c517  file  eco/views/lsdm_part/lsdm_part.notes.txt
f3ccc38aff28f59a0cd7be55e994bbea65257559e3e733b1acaf8b552700bf68  gds   eco/views/lsdm_part/lsdm_part.gds
