f728ffda
124af00f
f445f57d
09faff14
eccd047f
e42e1ecd
f7cd0aca
c986d3ab
040cf5c5
12571b3e
1b02f913
d7da07a3
ffde28a1
f8e2fb97
2ffb34e1
fd87147c
ec171c61
f66ad896
e4d405b5
affee232
0b370622
2913f438
2e32ea34
057bee2b
eba00cba
0d34215c
0e04d5e5
0376f865
f707ff7e
19c70583
238be6af
d0c7ddd1
f66e1354
e2672dfb
e90518bb
d8e6277c
104bea87
020ff36b
f4ecf030
fdbe0031
e925219b
fdc9e5aa
d94aeb55
ffc30805
eb64ee77
035d147a
005af50a
e1090423
e05f18dd
1b66113a
f8b6f0de
e4b6cee1
e6c432de
e999002f
fdad2451
2368fe2d
20ed1b33
08410360
ed7df3ab
e106ed7c
191c0f0f
2b0f10d8
f7f4e363
1cf8ecc9
d3232f97
0584fb87
2954fa70
1745c70c
db3c0efb
fb5d0c5a
fff0f9c0
1f81f509
c873d290
f34c2a68
f254e851
007bf21a
1f0718ee
d6724caa
c3c9e9c9
11c3f131
e35cfb02
e877d840
132d0720
1acf45c9
1338e50c
f84bcdca
f3b10fd4
0596b1a1
da6edb19
22edf517
e1c80bc2
18eae5ab
1168f164
1509ced1
04132548
0a2409cb
e49ffcf5
ec0c0654
d5640d74
c2e5da60
05ffe305
23780354
2caaf750
f52d23a7
33680a02
fc5ef643
bc3cf92b
0e87fb2c
e94e0398
2133f6c9
dedafaf3
0d972e33
ecd10d20
ec58fd52
00fe2ae7
efdceea0
ea19059c
fec606af
0cc10bd1
0b280c3a
e8a1efb4
1a5b1f74
fd2bf36f
fedafba4
f28239eb
f14d20f8
e7fbfb97
03b4f12c
eb18fa74
ffee1003
f73fb8f4
0aa930c0
e95e0f21
04452fd9
0c60f667
0f86cee6
1ee93f7c
0397e44b
ed01fcf4
f83ddd55
f0c72a66
f10efb62
f8e420da
028bf74d
3591d389
0bc70d64
cd550760
eb03204a
165ee652
f0c4faba
157915c5
fef80059
012e25d9
cb5713cf
af5a18dc
e6430d32
22291ea7
336a1243
e6673ff1
09cace90
d255c12b
23e4f881
cda1f029
04050dcc
d4c21661
036b0424
00d12ce4
f61d24d3
e407e952
da73dcb7
ecdbcd5c
09212239
fd0be86c
fe8dd8a0
f914fd3b
4632d858
debc15f2
13bfe2a1
38d23bb3
0a2147b2
3dccd7e1
eb2d1696
d1cc2ee2
47bbce29
34a10e57
c8d211aa
4be6f6f0
fd5b0a21
0bfd0fdc
ec0d0227
13550586
2d2de194
318be63f
0217c855
084410d7
ed0fed4f
10a90085
e607f5da
f31efc04
055b2875
2deaf3ca
06152069
f9d957b0
f85edd3b
0dc8e5d7
ee240b0e
21abe05b
0babedd4
feebe8cb
02bf2744
1001e3a2
f45cdcd9
0987ee41
00d71c35
e3ff1675
f8bbec4a
0c9c12aa
d6710800
151ee702
fb683136
c3083952
275c07cf
31c13b7a
f3c4d8f8
f0f0fc5e
04de106c
1d022be3
ea430b2d
11c60a80
0055ee83
0f61d826
cab9e0d0
fb9b0368
084de66c
06ebe3d7
fd751e91
ff10cf32
086adf32
117400b5
fc04fcae
1697ee73
27cbdfce
fedbf9df
ceea2be9
26c329a7
d5fa0044
f1e4de25
01adf54c
fe253507
1daad77f
03683a2e
d9460cd9
22051252
dd42ef2c
2420bbb0
2062318b
10740123
3217da51
1811e068
06cf159d
1aaf0758
13eed427
1db91d52
0fe4f25c
14b4152a
07dadcfd
d7d02016
eec31a21
c2f9e4cc
143ad340
2bc416fa
0c12f7e0
f6c3f3cd
16a3c45b
d9942769
0eb30171
5359109d
26d1f94d
f33edce5
ef8427b7
0ccdd746
cb623470
a4390e37
2e46c7d8
f59d205d
fd1ac3dd
1c3901e3
e24509e8
035402ec
e5821026
3800deee
0e2cc984
0a6a4a6d
e996e152
1a9b20df
0a3ef962
fa842661
07d82f19
da9a19cb
0359dd18
391d390c
fdbf05c0
0886e0a0
11d4ce2e
cdc6ed93
e4c3de76
d5d3208e
f8e2f532
ebf1ff9d
2a4c0585
fec2f753
b0c2f627
fc1cf7df
23b8d70d
0c1bfe3d
24c5efc0
b0f2291e
00e6ea58
d2481e6f
d3ef0c8b
f65f1caa
12c61196
123cd8f8
4cab1458
37f70bf4
2a89cd98
226815ae
075ec449
e873fb5f
0394f8a9
0445e66a
0f100ac7
35c6d5e1
ee57e5f3
f646f94e
2d71f425
ed3cde55
21e7e525
d6ee05b1
ef17941f
2974218a
0368ed8c
08bcfa38
3f40f103
13d41a89
ea881bbe
f38423c6
1fff07f5
18b42218
c3011b3f
c2c6256e
eb30efbe
dd6cfe72
248711ed
f1931eda
f8f81eee
1bd8d85d
f757188b
c8d6fdc7
2256e45c
110f0687
1163271f
d5fe507e
f25e0f6a
fc52fd4f
3186fecb
d907edb2
1e77fcac
08f1e1c0
0462e601
07c0fff3
3f34fc02
0c73eda2
1df11027
1096f14a
e64bf244
25250312
0950b340
2097c3bc
da622a72
d627efe8
bf7bf5cf
0228e88b
22f213f7
0bdefd85
16a62528
0bed0417
eb393b98
1f4dd3a8
13fd0a26
d55d39fc
ebf0e95f
222608a2
e28d0ed4
1388e901
e9d6157c
e19fd1fa
0188ea0f
cd5621f9
0ad0fbb5
e6c9ecd4
14f3df0b
f09e041c
b8bf0c41
425ebfd2
0469fb59
d4ec125b
06f12829
16dc5484
c3ee1da0
31e1f978
f9af16a2
d123fc9b
238045e5
ebe22235
fc2705a9
0c2ae0f2
d4512f14
01e0e47c
19f20499
fff4d558
e719fa57
f7510bb3
fda7de8a
1e4dd2d7
21f12ea4
25461d8f
ec0ae24f
27c9f808
47740bb9
3635d48f
fa42302d
2956e8c7
1696120c
0a90e156
0e5945f2
e2890f5e
db91bd61
ed5bd4a0
117a29c2
0107f412
eed823b6
0e95c9f1
014e06be
f4511740
d0a8f73e
ea5c00a4
faf5ff12
fdd1f499
001cf1f4
1d6bf911
f4a7f8a7
f65403a1
c46d350d
f8ba7fff
1713e223
f8040c58
2718f1c5
25bfef76
c0c504eb
033711e7
05c8b447
d2ab3083
0706ffc3
ccfbf428
377a0624
35822496
f4d5eec2
26e8ecc6
11f30a04
0b6a3d3f
eb5711ac
22ee0014
0fcae752
d39c120b
bec11421
3acd40ab
16d2ee0f
18c9e682
e60dfed3
171a0fa2
1a44dd77
f336f483
c6821e8f
e4500f99
ffcf0039
fb48360b
16e624d0
f60a0a9b
f50801ca
e273174e
ef5fdcf1
16fe10c3
c1311f76
25800c34
2479faca
c5d4f6b9
1132d2b4
e2ce2924
da6411cd
e850f5c1
db940874
b453fbc5
2c251dd3
f82dee7f
3c43153e
ee511ae5
6f162de5
eadce587
2c21f7e7
ecbdf879
0705f58a
43c6170b
2a43e7ce
03fdf0be
eaaada45
2ec2ff21
2bc14caf
0b19e130
dfa439db
1b92d442
eb74f037
fe2c38ae
3dbc16fb
22eb29ff
0573ea7a
1654e890
17640ae3
da72ec25
106500f9
1ab42f13
fd42fdfc
187df8a1
1594d544
d499da33
0f4ce5ed
fc55f96f
dbb0249b
1282c873
0dba140b
19a51892
273b06b3
bdafcc79
ee00ebca
138fea12
de17126a
fda4db61
b949d9f1
0a01ccd7
1d71fef9
28f7da78
e788e526
117be53e
0184d872
e8401000
f4f3d91b
265812d9
251de6bd
1ab811c5
e80b0bdf
14b4dede
064616be
082ef93d
3973f631
027f0ee6
027c0411
0c5803db
f9280ae4
ca23ec6c
368ed846
1144d5e0
219aef35
13381ad5
0fb8122e
36340db1
d565d554
bec9e172
45a20e6b
04f82513
f82b040c
2f28ee94
211bed3f
1bbce303
07b2e70d
fb76cc98
264e50be
1d61ee3c
f5dbff85
f1cb12de
2b191e98
09b90c32
e554d713
0f0ffe64
2c9fe13d
fcbdf5a5
e35fcedb
e621ff07
142dff6d
e7fcf462
d01cc942
f5e5ef5c
2c321aac
2f810673
0f3703f0
4f2b21dd
0c6af4df
12001a39
fe72df48
fc793336
ebd5f3bf
f3e3df97
e4a016c1
094a2870
0437f536
bbaf18aa
1537c64e
f84dfef6
3440215b
11c3dabc
d482f230
184fd0ca
28f10501
38350f86
2178d567
e4801bd6
e61a046e
1a8eefae
6188e1e2
d485eb58
14d31b55
c9d7f1d9
f6250719
1cdfe35a
26d0cd3e
4cc232d6
40f80dcc
e230d8d7
0d550039
db03e9e3
1fcc047d
f48bfb9e
23911c30
0989d456
f347ebc5
df5de7be
e132bfaa
e0d8157f
202847dc
05522878
29ce30b4
1438043b
e8440084
e445267b
18e54969
1899ed17
ffe6f141
f7591fbb
11680de9
f784ecd8
e9b0e796
ddb7e8cb
1f45d55c
0eb8e20e
fb600a8e
13f43074
dc6014f9
bba917d0
1de6f7f7
20bec2c7
c8310145
194ce7f9
f8f301c1
f7c6f09a
fe21d38d
314b01c8
2bb30558
138df425
337d1a81
bea125e8
107c07ab
09d03350
1c6cb2c5
17d8192d
ff1df5f4
cdf2e7b1
19f8075f
3c052d36
e1baf347
e24d1ff2
29a10ae6
dc302567
24d5ff8c
253bff96
235f4174
0c1de7d9
040e0bae
08b03fc1
f7721713
ab0c2943
e64d3379
fd3feea6
1c3cc06a
e572b21d
0b4108f2
02f5edcc
037df76a
ed96dc35
e9f804fc
ea280f62
fd41095c
c9e7f82e
2c0f2983
3e10d56f
cdba0b19
11dd0fdb
408acba0
fc67e81a
070ef455
f1cbf270
02321e1f
c6ace626
2e39d43c
3325c0ce
d89d02f6
205cbdd4
b55d083e
dfa3091b
19cff18d
24dae1d5
d9b1e8c1
f0571322
fb39cb6f
bd2d0daa
db8df11b
30fcf3a0
09b10212
523a2aab
f74ce862
f657c321
17e11a4d
0620e9c5
1b7812b3
f0d10b99
efa322c0
d2c3e02c
1f8b24f4
f352098e
e3a32006
ff35f494
ea6ff3f0
0d674c0d
f9b9f383
e6df2a74
d56dd45f
f19f2774
e3d8e5c2
b6c6b242
0a760d63
15803892
2d690244
0230cdae
01e42254
057418a7
df68c9b5
ecfbe0cc
08da28f3
0492d4f4
b2f61a20
08c8f2e2
0ff6f669
d838eea2
49555210
f1e0afba
1dda2ce0
30311348
d099dd0d
fe95fa0b
de49f1db
f9e3f9c2
1051dcae
f2d7e9be
f1d70e5b
f2a81995
edf430c2
b8d2f7d7
091b250a
2315b49e
e3840f64
f63ef424
174bdc35
e3190b21
fd6a3ccd
e4c92cb5
328ef678
01c3fc58
e757107f
19fee5c8
e64d0e26
0f8d1fa8
1c35ce4c
c83313d6
dfd3d231
d3c017fe
fec2b686
2d11f34e
f6d60e61
bf52fbe3
026c0919
15a94f16
e014be92
2965fb39
e7514b63
126b0e3d
f04d0f37
1d95bbb4
de7e11f2
3590c3e4
db90f1ef
d833b15f
fa1ff229
d273b669
1a12f091
e6f303a1
ff6ae1d2
cdc8debe
0b4f5523
0af8c9fb
28bdddc8
2955d89e
11ed0243
0b820abd
142ac531
e96adc11
2ee1d331
cf660c80
c550208a
db4fef66
342bf0da
3c990e30
eea0fa08
0d59135f
0ddc0986
cf48c16a
03220e41
fe05efd7
1ee60c78
0957c088
01d5d455
13aa1396
241ef564
e2daf128
e28c0c92
f1a2e87c
054b1a1d
14ebbc51
dac7bbaf
d11a02f5
25a81b94
29c4e7d5
f7680633
00d51c2b
3c1b4407
183e2b78
cfa2df50
ec11de6e
de30c204
0ec80f48
036be0ce
0a022727
17bd15da
032adc93
1611f4f4
e134ee8a
269d2df7
d8c2e5bd
e994fb89
d0dbf6f0
ec3905c8
8eced9b6
0cf11882
cd16097b
270df27b
1be41d28
ef491956
dc6931e0
f4a9f0b6
e8c90475
0ff2ff6b
fbd70c3f
e9dee50e
cd7a232b
ce0eb549
0f7c1fd0
f95c1ff7
fd6302b6
0f2afbad
1017d827
f883f996
db2cd702
157ceae1
e1fcd990
e90703ce
1ba63e6b
e6c729e3
03c4410b
e63fe37c
1cd30fe6
0142014f
03ba0793
236d02c3
cd2bef63
ff04e488
e1e6e6f6
3a7d4df7
f63a0ab4
05e6031e
1c2aee67
de5fdaa0
42e7f484
e9a7f710
deabea8f
0237df74
34642158
0b7aef9a
33a90b37
f6bfff3f
e6261770
f6ec14ab
e76ce268
154dcdf3
d3a02d23
05faeaa1
e31ff791
258a34c1
fba7034e
ea38082b
e194f4d9
fd32c5c3
04feefcb
24672d9b
0429f2c6
06d9f4b5
23befd69
3fd60df6
f8240bb5
d9933c0d
0f79e10a
136b10a2
29b51ad3
1172f03e
cd6814b8
d8bb09e6
e38f0e5b
19a2d69b
ee63fa76
dc9fed0e
2fe6d153
ecf5e9ff
edade600
cb00e875
0b1f09a7
f45fde44
0a0627df
08a5c67c
e87fd348
366ad7bb
ecbc3616
38750413
c0bcf25c
fa180b30
198f211c
0772d7b4
e4bceec8
21a80062
1c7bef16
e2d11d9a
0298aa53
f93e2588
f7ae07d8
3130fa9d
e6f0c2b2
03c50233
0a4526d1
eee8f7f8
4bcb06d3
0b0a041c
04c726c5
d1d5f26b
fe5a22df
04ac0fbf
f585cf7f
fe31f33a
2f9310fd
04b4d615
e348e489
ffdb2c98
e3c1199b
2f23ed78
dc00fa2d
ce1b28a5
0d62fef8
fae0d74c
0331ff37
fe1c560a
f4670406
df75ad62
dacfe0f6
f0f7ea9d
2d14ffb2
130e00b6
18850e25
0b7a2974
eff129f2
d221da46
ff4dde67
fd662eb1
0fa7d185
fb6801f3
10af22b5
1518feb5
1e84f50c
1f571b04
0041de26
0cae00ce
