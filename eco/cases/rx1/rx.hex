037f113e
052ef3ac
e7a5f045
e0af1f99
f8ce05b5
dd750509
dfd8f37b
f313f2dd
f2d5f682
f605026b
fdb40c9c
0b4d1513
01a3f6cd
169bed6a
e8d40aea
eec9f996
05250f56
0d743875
e4b30535
cd8b3165
d7430626
1b35e031
f0541349
10631299
0c5f3ae1
d7d0ef68
fb09fdbf
1c4f2550
046bc3a9
fdb30306
0216f2d7
cfd70c04
37b700ba
1f0b16b7
0ca212f9
dc13d59d
023b087f
f0b814f7
0cd0121a
e7d8f494
da431839
224b1373
1a570769
092327cb
15bdeadb
f1900509
06831618
bde02081
22b70aaa
e95cf94e
2475023c
02881f80
d1f2d9c1
010bec08
c5b7fb82
11de1b33
0bfb03a7
ecd228a9
faef0927
14a41437
090ff6bf
e92ffb83
0f9e39d4
210e0d47
2a760115
25bd0bf0
e408d56f
07d71388
fe9604fd
04732f33
0eb2013b
12730603
f765f7e8
0c79e8f9
07eed4eb
f420faff
15daeebc
05fbe17a
1853df03
fb59e87f
e7450601
ff5a1ae1
dbbfff98
0c420d33
0cd9f58b
f5b015c0
eb5fe97a
f945ed25
f73df9df
deefe881
085a236b
1f6bf8a0
fee7d0e7
14d6e750
fba402e5
0fb6046d
da4ff24f
e2a7fd37
064f1f14
1ccc183e
1ddd0475
e6cc185e
14cb0145
f4c1f7bb
e4f1ec3f
e85506cd
eadb072d
08760d11
0b0bfee9
0150da6e
fe37d497
efbfd45e
10eaecfd
d0c9ff7d
0d29f92f
f9770f4f
10181b58
227c0285
f7ba0c49
1cd3f8c3
e9480149
f9060540
f92e1d1c
0e14e5ba
079404f7
0f960a25
fb861877
013de87c
ece0ff33
f373032f
dfd4e4da
fd4f1218
0da30e09
20b9e516
0645db0d
f736020c
121af03b
e90bf5d9
ea0902e0
f620f38e
ea8bf723
f5b5ed2f
08a8ea50
0a0eed2c
05f9f39e
f81d11b1
07bdfd41
e8b7d2bb
fcbf158a
f55801a3
1afcff89
106a19a0
183aedcc
f30014f4
fec6f275
1d030596
01efcfdc
f8702a21
06b7ec93
188fe62c
23c40fc5
f7f41379
1a22f21d
0682f1c3
eb02f11d
e7a90614
fae8f7cb
e7cee7bc
10b71877
ec382064
179a125d
042528c0
039a0b30
f97d28a4
ffab0259
ef732c67
1c22e68a
315b1136
0daaff56
fcbb18e8
00f50df6
c38e268f
f5ab0d72
16be25c1
2636dda8
e8c7f667
ea21f36e
274c0ed8
1d34f404
0ff0ff2e
dd9fd431
13ac1a6c
f80ee0e5
0cc20e8a
eab7f846
22ebff10
eb021022
e18edf4e
0f09caa5
dd900304
09b11bce
d085c634
f5220d2a
09282f69
07191503
1d7e1278
fb91fed1
17160797
fde1d891
fc5c260a
ff50f2c1
02d40948
0fc2edf5
369008d7
11763637
1dde15b3
1deff177
04ce252f
163c0ff5
f867e41a
2a8105f8
f96910a6
dba535f7
0d3304ee
0d06f17c
fcedf518
122825be
facbf16c
15f0f988
db2706cf
f61a0f3b
10fd16fc
fc22eb5f
0efcf50d
1ace119e
0116f23d
db3ef4f2
cff8f2be
06c5f4cc
06e31a24
0a86fd42
013f04a4
2c48256e
0f6de572
0ca70a85
f0b2f500
067fecb1
08c0fcd0
f454f364
ed9c15bd
20fbdfa3
e17bf477
d646c6f5
fd4a26f4
f72de85f
ead10159
0a60f750
0c0adb68
f04305f7
f2050a60
fabfdc25
f95b068b
ed79f95c
e4d7fe31
07edecc4
03670a58
dbd010f8
eb42ea63
04d0e609
2ba52b8d
e5f10260
2af9fef0
0a1df0ff
f50907a9
f13bf1ce
15a709c1
13b0e899
1d0310f5
de07db1d
ec04dd2d
13d1018d
e370e54b
f9af00e7
d371d194
f7960d1d
2c600f2d
fa490a50
f4cd1f89
2ef62b09
f6a8211f
fc2fface
0fc408dc
f9e606a0
00bafa95
00eae96b
ecea057c
06fc1a13
d53ed9bd
27bc0175
fa43d44f
f5c50265
106cda34
07e41aa2
0c91f3ce
d13dccc7
eb740ae2
edbfd9c4
02ca1507
e19213a8
06871f69
1032143b
fe050d4b
330fef42
005ff3e7
122302c3
04e8ea79
0402f887
fe971b8e
2df5f0ab
d41df5d4
f1081157
c8020691
e91507f7
f579118b
2125feed
0d6b110a
c44a10b8
137fea9d
183a0eb4
12803541
1ff9faaf
148900c7
175420c1
0e7df275
f967ec7e
11aefd88
e7f5ee83
e617edb4
03fc0eee
edaa06cd
0f1616fc
2b7ddf6a
00551095
0ea7f7ec
e095e534
f5500b5c
0996104c
f76ce17e
ecc40502
1333e9b8
f61efed4
f3271947
10021d74
e6c5e908
0caf173b
e6de29fc
f8070b5e
f9c0ebf8
18f00797
01e80479
1ee11951
dee0082e
ea4a0083
055dfb69
0082ed2e
f1cd0164
fa6f0d54
e67dfac8
e2b5feb4
f0a8f556
f091fcd4
f0e4feda
fd782819
0a5f0c92
eaaae845
f29c0358
d280ef71
ff770631
19dcf9c6
fab707b5
e0381294
0b2bf0fd
eafbfc45
0c1e076d
f339ed23
192efaad
e7a3f4fd
f7a20d8d
19c60153
eb9216b4
f9b1eef0
0a64e329
06b3111f
e2120b09
0b7bf6bc
0b7d0da0
ffb11890
ffb5eea2
06b307fe
0b62f996
feb92284
16101eaa
19d70ab9
fac8faa0
10fe07cc
fbe7e8f8
fb28e7ba
053a3017
f0d4f77a
e3a406d3
2d7bf896
ef96eeb4
eac8e805
1b12f0ff
ec0f185b
10b6e047
e171fe9e
19c6faa1
e8a71f58
fc5e177e
1824ed03
216af5e5
17462dd9
ff72fe1a
1e03f2bf
ee5a18d0
1c87de14
09dadf00
ec96f824
0f82fb17
e19af7df
1759e939
eb49e1fd
ef5cf7ad
f2232005
e09e056a
ffbc0fe3
ef520b80
e9e9e56d
fc3cf514
f90de7f2
03a6f87a
0f7eeb42
eb68eb1d
04641376
2e130166
01d9e6cf
dafef0fb
fb88024d
05c50ceb
0c12fdba
0914d767
ec99f9c9
25c31088
da17fe6a
03cfe231
1cc811e2
062201cb
fb78f266
fc32304a
01f5f59a
003e2ce1
01adfaf7
27d2f82a
05dee626
ed1a10e0
1821ecbe
1073cc0c
1f6001c6
07bff3d2
11e1fe28
e6f0ee73
0873f4a0
e9de0c81
25e0088d
e991e384
e630ffe9
0a56ef41
070bf420
f022efba
0a6d1bd1
1aa603aa
e20f24fe
e4fbf38e
125ce8e4
ce52ea0a
0bd8ee09
fe861369
fba41f2f
e50bff78
db09160b
1cac07fb
0170ecdb
1f7508e3
c90dee89
0af0e402
ebd3d847
03ce1829
0f9408d3
f9d2e5cc
054e3349
daa6ebbe
e9bd097d
ed69efb2
cabe23bb
f042f44c
db450a1f
e7e40a50
ed5ddfb7
fec91a0e
0681f64d
0b6c0b15
1b960ec0
02511435
c7861910
f8d8dbe7
c8c7d201
2cccecfc
0d661b65
0e2fe56a
01e00b6c
1e590105
edd8fd2f
0aba14ce
1195229c
e5600038
1384ecdd
15350b4d
f173e5ad
1d06169d
e640fd2f
ecde0d3e
f3f0352d
0f17f17e
031a1c18
d468f6ee
e31dfd41
11ae08b3
f48601ba
18460024
f288038a
f6fe1271
07230461
f8151301
0796f240
fecd07ad
0a7d0b01
0967eb31
31d7f566
d3b2ff5d
080b0d3e
f6f9fa88
16ce0830
e8ca0d63
05861870
17c10918
d565fb36
f6b401d6
0b391861
ee16febc
e758e7b1
eed40775
23f8fdab
13dcf5a2
1748f86d
d7c0daf9
243818aa
23f0f0c0
dd37db9c
009af3d3
2576f905
1b9fd9bc
f59904e5
1a63f6f0
0090f24d
06e20398
0472f53b
bf52ca99
e97f147e
0ccae858
e422fdfd
fdfc1d08
18c0e377
dd5533a7
e2a31074
051de23e
02fee17f
0db2f76e
1fcde185
15f02685
0262c790
0c81d788
fd70e9cc
18510311
cb233c3d
e1ba017e
fc7bfa29
090ae74f
02c1e300
f1261416
e47b0680
f27bf992
0228dd31
f6f80dc7
0c5e252f
172f0c55
f1830c4c
0e8407ce
096dede5
245a070f
dcd7f352
f2801bd8
eb1cf5e6
fab0f43c
0341f280
edc102de
fa2d0976
d0511d8c
e259f5ff
06ab01bf
e62128c7
009bf9c9
e13f0e4f
1334f3cb
e987faab
ff0e013e
ebee02c1
d7d2e9ef
19363448
f25cead8
242f16f2
12f1f47c
e8732796
f3a301dd
1ecaf78e
efea2431
0f51f3b7
24b1eae6
06a6e01d
f30cceab
e2d8fbcf
d85ffdfb
2aebe7b1
ee1a1031
15cd0442
0b32160c
09490123
1f8e0814
28a1c5ee
fa1f0e79
e56508aa
1768e45d
dd98efc5
0806f598
fe452680
f561f757
ee61073e
16940c13
dd47f1ee
e595ef05
f0f503d0
f4b8fe9c
f7fc0c88
0eacf4a1
ea83f3cc
122fe95d
fb5804ba
f908fd85
fe25077f
f3cfe367
fc48330f
0109d9f6
0bc91a23
fea42a9a
fe53e6f2
147a0dd9
1666ef82
2f7225bb
cd66f355
115200ab
15452653
0db4fe64
0639efa2
d90f0153
1407eaf6
dd761fd6
e996f4f5
37caeff9
fba5f6a1
0e6ef351
f62417b4
01c205cf
de7111c4
036cf6a6
07feda95
15beefd3
f50af40d
0a19f0b5
2ebb06b6
ee180c9f
24a3f1ce
1c33e81d
ea20fb1d
ff6b11b1
0ccfe5a5
136a0ec9
2563052d
ea8ce9b8
25230545
021d0f4a
1052fcdc
d6a409ff
0271e6b6
146c0190
ff6802b0
354700ac
f9a01090
0fc1123b
05a10ebc
12a6fd58
20d001e1
c656264d
f61604a8
1ba903e8
0a00f8e2
0bc71464
04b20371
f3990e2d
08241659
e16ff24b
059bf5ba
1be3fa56
ee1dedc5
01931191
024c1f26
fcddeee0
049ae059
fbf1d790
ea3909fb
001ef19c
2960f80c
f50f0779
f0a8f0d4
10dd0bd3
083af82f
f76ff1a4
e0780897
12dbfc66
095a06fd
145025eb
0689f7eb
fa630062
1c800d5c
f27111f2
1580ff76
eafc0df5
e5adeca9
f600ffc5
0bd00374
0565f61d
11d32512
024214b9
1542110a
fed4c25c
e6fae534
c77b0308
0870e0e8
dc03f11a
02f41208
1b030c2e
f72d1cc9
0bc21a45
f05b3328
c879f51b
f208fa7e
fc4b1a4b
0efdff41
1271fcdb
15991ce0
f2260c74
1dbae5cf
e3172918
2033ebd9
ef1a036e
d4d4fe1d
0893ce38
0511079e
320a111a
10acea37
d365fa3b
08fde15e
16070382
e2ba1634
10bfec8b
deef079f
e6d52191
f06a0f1d
046eeec5
0759390a
da6aff42
21e0ff23
eec6f071
f46df544
17dd16dd
1930f7de
efb7ffb7
07dff82b
da090974
04e40547
f8f60de3
ef910afa
1bd5f95e
18e11239
fafd040e
0f77f0fb
0f601bcb
de88e3d3
faa433bb
f47f20b9
14bd2468
ffafd9a3
eb6d1aa4
0804fb4d
1d10d3bb
f80918ff
ed3905c4
ef29f2aa
057d2cb7
0f32bafd
0d5dfb81
40d5fcf2
08bb0a2a
06dafcc7
118b1ef0
d84e1892
16d3f033
f78af834
192305d3
f467154d
02c1eeee
fb660934
e37c0924
02b5dcdd
c98414b4
fd7bf66f
0159dd3e
f983f3f6
001f146e
df730d6d
d17e03e2
241921db
f6b308ea
04b9f71b
f3c80a94
e8e2ec17
08fb0bcc
e7c4029b
f3981cd9
dea61f0e
f3e80e62
f8bd0fc6
05a11572
094dd970
f4e70700
234e1440
ddf7c89b
c99bf899
0fc2384c
2821002c
f7d007d7
fd642d80
165dfb81
0001084a
d8c20f2d
f611fb0e
0c5d0978
ed6e24e1
dcc60ff5
084f05c8
eaa105c0
fa74ff60
1035f025
e7f009c8
fb2907b1
03351f0c
17940272
07fc0f72
f3b3e7f3
02bf003d
2c24053e
3283eb8d
0b231258
f2670fea
0f120a4a
3ca8f6db
16580520
f2fb0e90
ecb6159c
f12c103f
ec2ff38c
f970ecd0
181e1a91
cbf9f0a8
03e9ee14
f1a51803
e810f29c
004ff75b
e710f2d0
e7fe0068
1437ee88
fd07f0da
f611fdd3
4606052e
03fe0a80
0ae416f7
24a7eb07
fcfef607
0338fd7a
017c295b
0cafe007
d8bd0a08
2166f7d9
ee3ef92c
ff3bfabe
fc073736
f91f16f0
e5b91e04
ed3d1025
0ad109ca
f2eb2106
f68ce89f
e198aab0
0791056c
1bb4158d
fcf706a0
3c6c07c6
2782da40
fc01f90f
01861f11
03462e3f
e98eed82
e2a0f5a6
e6161d77
e0ae035d
f5e30cb2
fb6e2cec
edb3d9b4
ecbfe650
0e03f19c
1dd3fc14
ee0ad593
0ed20252
01a9f30c
dd6220aa
fd2711bf
2144f237
03a51837
078f0df0
f28f0854
f90e2458
eb16e703
fe8be49e
1a2b026b
f5e30f91
2497ef3d
eb50ea20
01c8f435
ea75e1e7
f542ffbd
ffe00b2f
ff1b17e9
14dcfe59
e856f013
f077f1a7
1c6efa6f
26b6fde0
fc8fe8d1
e95e0639
ecbfc0dd
eb1e1326
02db1236
02803a06
0edff140
ce41243c
0c3e241a
fc06fec8
f14d0d1d
e9e2ecb5
f5310503
0e99ffad
f8c6dff6
0239f9dd
2862e98c
c7afe913
dd63297f
f2941f63
f6f8f7ad
fa48f4a2
fc4d1663
ffccfcd6
21710262
0a3712fb
211deb85
f4a60ac9
100ef8a9
e23f1f5a
fc1ef755
16c8efff
ece4fe3d
f9e10cbd
0201ff1a
12c8ffe7
099411ff
0af706f1
fb46efa1
04591d91
e1dafbb1
0fe7d271
fd6c098c
00d8decf
026bfe51
25990749
f6970a13
144906b3
0e49dc8a
eb15017f
07bbe392
010dd29e
f62e0245
f8f7f069
1aa7f6d6
105afeff
de3d0b97
1852e6f7
e216d99f
