# scripts/release_checksums.py write build/che_branch/final.def build/che_top/final.def build/che_top/final.gds
def che_branch f7b069f3a3c049a91a333788495f1087dd92ecc7043751b0be8e489e5998135b
def che_top 98b938ac4d362837f52ab227e25455c77d3e7cca3668e49bfe7e43b743f5933e
gds Activ.drawing 5e291011acc007438bdfb0159f1084f87fcc826c0cf91d4fbaa598ef1c963116
gds Activ.filler 199a6e4609e665a83dcd87a515b15f2404ca6851f6a26fb048c0079b7681ad28
gds Cont.drawing 25c2b24313d328a0b36565c1c57b10a31980941784f9abd9002ae2292ad3aab8
gds DigiBnd.drawing 2f4fa589870659db37f98163dd972ea5c404a6d77e14b855fe8c652ac99722df
gds GatPoly.drawing a90da4a7b3237f7930110db5f16900297d3bdf61d4506cd7c24cd291d053bc65
gds GatPoly.filler 0d63ae1501b78f79bc20b21c545a7fec1eef6aa7b1d18f3bd95156259b88aa7a
gds Metal1.drawing 748187133377955cc8e6930b90c782b9084496693fbcbedda732a84824ac10ea
gds Metal1.filler 44148d8801569087b839cd2e6ed117965434d16c9a414a97005024598c79a981
gds Metal1.pin 95a8e07cd158dd2ffd13469197d8377f9b841d11d8c35d9bc1ab7e076a22ebe4
gds Metal1.res 6d7648e58e712dbd71d0047f2f608ee4f08e5d724c1d638e18453fd90f087571
gds Metal1.text e98ac5718feb7280f137c328684c04db28bcf7c22da9c3e6e1465425e3164b81
gds Metal2.drawing acebedd7eb4da09d499ce8ac095c03736c2ac2df0534ba648af9eccca3be21ff
gds Metal2.filler 1689c32c5c54675753ee8124e00f6b784b92d139c3f7e9de39f7e3fb4118857e
gds Metal2.pin 926af1889d6d3c2238640f8dc935f4890acc1ae6163cf4b4d0ef993133e6d597
gds Metal2.res 4a9adf5e28d2311c285822177a8566970f9e83f62522b35f7bceb35efd019699
gds Metal2.text e14e0c6346bda55ac6e02cbdfb60969c32c583608fc1158f4dfdd88c94afca50
gds Metal3.drawing f095902108e2c423b8c748a2c2bf5ee1d5e9559ca1a17724026f26b52b8450b1
gds Metal3.filler 549ba6b16a7333461aa0423287da44830d54a34ad3d6865db9254b1c39f3d64c
gds Metal3.pin 87341eeec7a8c51fb84e6bc508fa369ba7a6624574d53874ba00e1a6c2e9dedb
gds Metal3.res 684acba9876761ca92eef77c39f3a0529f26880fcced183e16fd0d98a350df14
gds Metal3.text 73f864e37f63ab3f68615e6f51a3c5791949df685b664274584331ffb15ee5f4
gds Metal4.drawing f7afdb659eee518a7a4316c6dc023287ca25e5ab448cbbce255f6737a9a29222
gds Metal4.filler 96e70a192645872a267a3284a7666f77b657b1fe99abcc14c27e21fe2083f6d9
gds Metal4.pin 936535b2b97a826577db9e1cd3eb6b45bb099cb47ee50d92af46d92edb986f95
gds Metal4.text ed10211d2e2a66cea51d123d79fc63390a8dae58d69f4ff16aa1a47a822d0da7
gds Metal5.drawing b90baed7ae0c28e5e8bfb063d404369666788b9882edc4aadbbafdac47547f14
gds Metal5.filler a2b88827ac3586696c77c0f7336f6ef756d59816040780db3351d17a2e53d900
gds Metal5.pin 1a6bb284ee1d94aa4b4e6bff72b7e7d4426e1672f5e44ba80dc153137adbbf43
gds Metal5.text 00e4d4224aa957f6451a80111407b4c1f1d1b57fc499d5d01652af7676d68ee8
gds NWell.drawing 0697f7ea85b86151317e2bd9c25e281c1584cd377f37c041a6600f4ce8d837c4
gds Recog.diode 96281fc56db11bac9e17ab86f7562eefd2f82276f5d176886b05a1dfc7cae478
gds SRAM.drawing 2e24239ba6844f923180aa2e388b8f25bc783aaf8623270fbcc8c1060dc9b4bb
gds TEXT.drawing 0f2ecc010761921f8c1a6ecf579b4f42489f2cbd7adb7a60dd514ee5ceb17e30
gds TopMetal1.drawing b8b3e475a5e082b42cc227d158e19175cb34e28f7feba38cf12caa5f2b101771
gds TopMetal1.filler 2df1afd46c60b1a663cc78f6cded2bea40b5b61fb18c37c44a47f2d5f6277767
gds TopMetal1.pin fc97500799c46167a9e8d8ba1c65f20154923887c26360317a8e615ff8b4a386
gds TopMetal1.text b2564ea901c1de972c8ebc6ee3674f2aaf96c6011b73f8c4c35505e5863e2c89
gds TopMetal2.drawing 100909851fab59c512dbcddb4bb34bc3a05cd72ba38363d9b82b70342d2ca08d
gds TopMetal2.filler c77660748d0725836b09732852aec85e4ef965b204c3827fd31ecf11bd95e51b
gds TopMetal2.pin 9fb4d72f8419aff096c220b174ec7d6e92a12955d8dd8cc77f19607a340c6938
gds TopMetal2.text 61600e9d15ff85739c7a9c99e3051fd6fba3bdf18cc690bc6c2a69c23ac04c7b
gds TopVia1.drawing 68b90a2b0f4e30b69233cf004239985e5c5f81072fc50327901d055abdaa55fa
gds TopVia2.drawing aab0592887cc04cce612659039fcfbb1ecc2ecbb097647764142093a5a263795
gds Via1.drawing f21bebdf63ffe3e3ca267ac3e13073a4ba55717fb1506318e935368b52c44510
gds Via2.drawing 9fd06810bbdd4d50fd352f94aca892c6a3dc91c87c8e1d98bc7aad731ddb83b5
gds Via3.drawing 7446abd354779b3166e5f82505cc1d100379d298e6e00a21eac092d4cce62bf5
gds Via4.drawing 5fd828d753951c6b46f801d530b79b65dd29d682bb758ca6b95718b798d20212
gds pSD.drawing 9e160de87692af140358bd612c6ac946d9517b4d793a8bd3a767651adf5c6cdf
gds prBoundary.boundary 60d0fd8efb177cc685923676ad3741257c07f547a6ec9133e5a1495763507470
gds instances c0c756db639dec4215bde9c649ef62f47b0c4ee1bc18c5f0301cc86165e2ddc9
