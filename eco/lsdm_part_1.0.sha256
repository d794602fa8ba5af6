# Hashes of the partition's 1.0 files, written by scripts/check_part_frozen.py --write
# from the build of run release (release 1.0, commit dcbecf5). Kind gds hashes geometry.
6127b85c4049c4130690e3c989555d17a1f1522abfe5f18ef4a2c47bf33881aa  file  lsdm_part/synth.v
506df1165831b7375a34466e6bfff0e1bc9a537c8278f2cabc910ddd791f5570  file  lsdm_part/final.v
f490b3a9f563e72a521e35558b032c218647e0bd4974178f0241e43627842006  file  lsdm_part/final.def
5fb4e083586e8ca0cebfc389605cad67a83ee6f7c49ed20281b4143ac3f7f171  file  lsdm_part/final.spef
7b83ed195b766e97ce7b06bd8961d942fc7adaefcd315afc6c51711fc819b4b3  file  lsdm_part/lsdm_part.lef
5bc16f085352898476f5423a1fb9bf9b50e52acdbcf27d86bc855ce87c9254b1  file  lsdm_part/lsdm_part.slow.lib
4dec27e1439069983e7934e06dfb7f96b1fbbc6340d9ccecab6316fa9f7859f0  file  lsdm_part/lsdm_part.typical.lib
432c15d8f395e45ebcc3a40e22fdacf69e853c8ae6de013b269975fa63dc713a  file  lsdm_part/lsdm_part.fast.lib
f3ccc38aff28f59a0cd7be55e994bbea65257559e3e733b1acaf8b552700bf68  gds   lsdm_part/final.gds
506df1165831b7375a34466e6bfff0e1bc9a537c8278f2cabc910ddd791f5570  file  views/lsdm_part/lsdm_part.v
5fb4e083586e8ca0cebfc389605cad67a83ee6f7c49ed20281b4143ac3f7f171  file  views/lsdm_part/lsdm_part.nominal.spef
7b83ed195b766e97ce7b06bd8961d942fc7adaefcd315afc6c51711fc819b4b3  file  views/lsdm_part/lsdm_part.lef
536111d630f17e639302e91f07feef9f3e546ce632337978a5ad3f923d9746d8  file  views/lsdm_part/lsdm_part.slow.lib
90d27fd7c36f36b7db27a9b192539c0c68bd85bab40dab2c572213a98135b94a  file  views/lsdm_part/lsdm_part.typical.lib
932eb57f46b008362d16ae25df30ee06d6a95384edb3700180df68f476b49a4f  file  views/lsdm_part/lsdm_part.fast.lib
552be59c6c7e83cc1e376a823a099c8539a720433221312a2c23be315c544ada  file  views/lsdm_part/lsdm_part.func.sdc
d7f6c3fd66ff789cff69d928252cfe95aec0033cd0bf89bf376285fdbcf04b89  file  views/lsdm_part/lsdm_part.shift.sdc
62c4dc512550e373acfd870e98cb048d7905833242ad59515a9a518d05bd9b6f  file  views/lsdm_part/lsdm_part.func.slow.sdc
9ae9c307954d90750abaf34acd272ae0ae93eb01d56b0bda0d755b52f89c9cf5  file  views/lsdm_part/lsdm_part.func.typical.sdc
89dfb98d849dc7d46c2336e2cc8898eaf8200a0021dc1ee14935369618c8bc04  file  views/lsdm_part/lsdm_part.func.fast.sdc
802bc09178afd54d98001ba74e7bcdf13e63a07f5eed3e1278b9549a57404921  file  views/lsdm_part/lsdm_part.shift.slow.sdc
61c2174a8fefc828fa44bfe4806d518760e9d79383d937b717ad9279f124ebea  file  views/lsdm_part/lsdm_part.shift.typical.sdc
51fb3d6aa8339dda4be305abd7fcccac4624488b5fc081de86ca31afb29397fd  file  views/lsdm_part/lsdm_part.shift.fast.sdc
a3862fbe73f23d8564bd3e08e6c40a28178fe68ab525fdd304383f5d3627c517  file  views/lsdm_part/lsdm_part.notes.txt
f3ccc38aff28f59a0cd7be55e994bbea65257559e3e733b1acaf8b552700bf68  gds   views/lsdm_part/lsdm_part.gds
