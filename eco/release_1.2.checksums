# scripts/release_checksums.py write build/che_branch/final.def build/che_top/final.def build/che_top/final.gds
def che_branch 3ff35af0dfd4910f819b27e15ee994e0b49f67cc6326f08e42c5fc547f565c92
def che_top ef200d303da6f919f58d76d449cae3a09f2fe63c87c44fdf6a4743873a7d6dcf
gds Activ.drawing 9d139fcb544e2c7df9720563cddd416a4e1995f7387b0fe3032d45389a8611d6
gds Activ.filler a3e6c7b7c8828ebdfc6d8f56c37c323661a34e40c293ff0f1734520ac78c517d
gds Cont.drawing 0728335c9071fce77fe4c63280641fbc6ec7a433728ad9dda66ded530f6bf0b3
gds DigiBnd.drawing 2f4fa589870659db37f98163dd972ea5c404a6d77e14b855fe8c652ac99722df
gds GatPoly.drawing 1fb7d4fa4e7039d2794c3638b6416aea6809732ff83694e78a31ae3dc4030ef7
gds GatPoly.filler 19ac86739edc25efdb1148ca340e6478e8181957e7b76cf58ca6c40b478097d4
gds Metal1.drawing f3ba310695de60b6e7f8c58d8adcfbef437bba6509bcdbfd9e9fb9841b5c805f
gds Metal1.filler b75d35a3cd3db591a814af32217a17e1f7fbe3e9c514266d77d703809a8d3196
gds Metal1.pin a5b7e0a46ea8df42a0629c18b8469b82b3dc75e30e832be76b76ca5c3b637d11
gds Metal1.res 6d7648e58e712dbd71d0047f2f608ee4f08e5d724c1d638e18453fd90f087571
gds Metal1.text 4d25f32519a7f3b72615ab8600abf79e68a95a345033045216d3f8f8d3c9d3b4
gds Metal2.drawing 9a9eaba04ccc36183e9ddef968033dac2c24596318f0d6cfbabaf9f2e0640e65
gds Metal2.filler e944853558d4d040fcdc29accfc1777b8c7671984ff4617ee56f297e8ce6e128
gds Metal2.pin 926af1889d6d3c2238640f8dc935f4890acc1ae6163cf4b4d0ef993133e6d597
gds Metal2.res 4a9adf5e28d2311c285822177a8566970f9e83f62522b35f7bceb35efd019699
gds Metal2.text e14e0c6346bda55ac6e02cbdfb60969c32c583608fc1158f4dfdd88c94afca50
gds Metal3.drawing 95665dac8a86a4ceba420c7009fc03c4ee61df987b98fd943cabdd85cf0c12d3
gds Metal3.filler 0661f01162df0fa23ebc89238c9301aa392912191697e5895e2b892ca8194f8a
gds Metal3.pin 87341eeec7a8c51fb84e6bc508fa369ba7a6624574d53874ba00e1a6c2e9dedb
gds Metal3.res 684acba9876761ca92eef77c39f3a0529f26880fcced183e16fd0d98a350df14
gds Metal3.text 73f864e37f63ab3f68615e6f51a3c5791949df685b664274584331ffb15ee5f4
gds Metal4.drawing ab792e177be6f85ff34826d83641b0c4d41ef1296231e5342178cb11933d83da
gds Metal4.filler e1c5022ba09c903c9c0d60df41dd2da3cd326436364e94b55d3b3a199b9d2ee7
gds Metal4.pin 936535b2b97a826577db9e1cd3eb6b45bb099cb47ee50d92af46d92edb986f95
gds Metal4.text ed10211d2e2a66cea51d123d79fc63390a8dae58d69f4ff16aa1a47a822d0da7
gds Metal5.drawing 5f2030260d77e55ea1cac1e62d704c2d89030fbb4233111a5aa6bf8152361851
gds Metal5.filler d9f39912ce1a2cf3791a79e97677fa057a2a8494b14d369122d315de77812325
gds Metal5.pin 1a6bb284ee1d94aa4b4e6bff72b7e7d4426e1672f5e44ba80dc153137adbbf43
gds Metal5.text 00e4d4224aa957f6451a80111407b4c1f1d1b57fc499d5d01652af7676d68ee8
gds NWell.drawing cc8e059f93e33f14e9aecf6f446c3a3e2d35b76803c0d6cea594fcd4041645a9
gds Recog.diode e43715853f6ca30e2a93f7c8b45097484dea017d06302f68df53378c0c928eeb
gds SRAM.drawing 2e24239ba6844f923180aa2e388b8f25bc783aaf8623270fbcc8c1060dc9b4bb
gds TEXT.drawing a2b7868fff3b1728863077b87a661f166c3ef358457ed8640a45d7150d41e462
gds TopMetal1.drawing 9aea449df633cd8565c7089992d4bb720eaba9379bcab0663510785624fb92a1
gds TopMetal1.filler 92ee737a0388c19814dba72196f1c31d3445822adc5b513562087c3cbfed292b
gds TopMetal1.pin fc97500799c46167a9e8d8ba1c65f20154923887c26360317a8e615ff8b4a386
gds TopMetal1.text b2564ea901c1de972c8ebc6ee3674f2aaf96c6011b73f8c4c35505e5863e2c89
gds TopMetal2.drawing 100909851fab59c512dbcddb4bb34bc3a05cd72ba38363d9b82b70342d2ca08d
gds TopMetal2.filler c77660748d0725836b09732852aec85e4ef965b204c3827fd31ecf11bd95e51b
gds TopMetal2.pin 9fb4d72f8419aff096c220b174ec7d6e92a12955d8dd8cc77f19607a340c6938
gds TopMetal2.text 61600e9d15ff85739c7a9c99e3051fd6fba3bdf18cc690bc6c2a69c23ac04c7b
gds TopVia1.drawing a8c565780eebe16c66eeadc31e2584f06911af6ea481341385887acff6f061af
gds TopVia2.drawing aab0592887cc04cce612659039fcfbb1ecc2ecbb097647764142093a5a263795
gds Via1.drawing 8a3ec63090b3849c4d9affb8ff72e5524461562f0771370a47cae7dee5192580
gds Via2.drawing 3bde57be6899a58c6935b74136498504eff7b0baf3e501adec92063b383d0f8f
gds Via3.drawing 48ec4dc8ce2e97e58dd947cefc8dd92cf4698921d5bbb7a2ecf74eebfa4568de
gds Via4.drawing b92899bbcf4d647a0fbbe7c58b8a5077d72d1f48f2d7d0f6f24f1421df5a32a0
gds pSD.drawing 8589a1d5927a53f79c1b606074bd647526e1f2b07ec24c42f61cd30b9d64a453
gds prBoundary.boundary 30bd2e5206eee42d2ce1eeb9b32e74aa5e4c46febf3b92bcb6e6c13c56ab347a
gds instances fb49b2607042a250c4dd3d803ee870899e22d1f293af78c99f38dfb3002fa34c
