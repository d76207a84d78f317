05a6dc9b
1e41e52c
f19a08ab
02a018c4
f348f774
f9a4df3d
29f31d0e
bac013fb
f200d46c
f2e8a18b
18e2f15a
f65ed776
0902191e
c70af460
0989ed77
24eecad3
e9adedc3
244ced4c
02daf859
f7b00ab3
e455fb33
1913eebc
02fd10e5
0e92f5ed
02b60496
2eefed30
112f3718
ed27025f
fc18e95b
ff6102bd
02ecefc5
eb9a05df
05a60fc9
ffb201df
dccfe66c
4586eec8
ec4ddc84
078f25bb
21660c0a
23965180
e6260887
0f50f03c
17591875
100eef2e
cc690c44
f4a93047
ef63eccc
d9320814
ca4bd69a
1d87e1c0
1c1ff4fc
e70dfb8f
cde6d8e9
3aa5fa62
c1a0e9a0
cfdca615
bb7bffd4
fa670c24
4abc1bcd
c07ee7b0
36fa0b4d
27a038af
10f32e44
10a23503
f4e7f817
092e21ff
e687eb95
df552d48
22c3ddcb
e79af30f
ffed3536
25b33318
5421fc3d
0d051fda
08590a97
2701fcac
39f8e673
fb11defb
08aa0d7b
fcfeded8
108743c6
f457f88e
da5a021b
fd4ee2fa
1a1a3337
f359f3c0
d58216b0
ea6cee37
3152c5d7
575729d6
fbb3e309
dd4cdcdc
e672c5e8
e9750f02
24540523
0ba02641
2b041e65
de51f864
1160b0af
d83deb60
1391be8f
0df12424
cb9bf21b
e1b5cc3d
269c0f0f
ee6c01df
f8730890
2e0e03d1
e894087a
f8a6dc1b
3858febc
f71d1b3d
ffc423fa
0936dd03
def00423
e18ffc0f
38eede3b
00653544
2785c17f
17b72fd3
090eead3
4c8e1c4f
fbb30b68
0feffe24
0f39d2e1
f57ae0bd
44d3114a
4a8d01cf
45f8f54d
fb1701b7
18dc21af
0948f49d
0c60f557
d980b188
023bf97f
24b3d8bc
257800b9
f6c51502
0f00d380
30bb147a
0312e815
e05ed8b8
e385da78
d665f82f
1d81e492
1d22113f
1364d5c7
e81120ef
00357b12
13ced06f
0670e841
d58007f8
184d3641
e4dafc66
0148e5af
0abb1f69
0376e9f0
12e00b13
0003ffa4
3b5d0dda
3580f8a1
e8e51ccc
293ef235
0d23013e
380afadf
0489f240
3c7625cb
18171e76
e19f12c1
e78d2cd5
be79f4c5
07520996
25a4301b
e80f099a
f6c8f22a
ff9102c6
f5cfad55
fb5912a8
1b6103e9
06acf0e4
e108f5b2
f988f6c6
1634ff45
0c67ffd9
d9c5cc31
0c25fe33
3188fb07
1d4c399e
131ad47f
00a8ad58
17ead89b
e7a42a46
020ae232
cf6b1632
db781d4f
fa35f11e
dedff94e
273c2898
058202e2
ec490e39
0d07dc58
d476f63b
fe8cd56c
f5f0056b
238927e4
fc671558
1a8a1088
dac10d24
af90129a
f4abe62b
d6e2fbdb
fe96bd42
248efc91
0ba72d35
f6d8ea78
13acf5ee
ed1f2806
279adafa
e2e9e8be
f39fe5b4
223e1f82
0109cc54
dedbf76b
14bf08a7
f176ee88
eaa6e6d6
e98d0c5b
07960b14
0c9ae2b6
22381221
f924b176
ff39ea66
4467be49
dd1f0072
fea5a869
1cdadb5f
19600766
03621641
e1e80a4f
fcbdf08a
0485e2ab
eb37e99c
08ae0469
e3db18ab
f40e1e44
099ef26a
173904cf
df6bd8d2
0d7a05eb
dff0ec5d
237c00a0
f8d6f349
f0991b04
c8eae405
2018ecab
2d013239
1c76f200
c65cfb2e
f32de36d
0fded006
0b080b76
eda5d64f
ee2e1e8b
276e0ea3
0dd515f4
0b783d55
1661edef
00f901ff
02b82100
fed91c33
1a10f17c
11c431ac
f8301469
ee04ea60
e685e69d
fb05034d
113704d4
2ca1f47a
f6d110e4
08542b5b
195e2184
f35710c4
ebaef4ec
f473fc02
eae2f7da
ca88facb
196d159f
0c3ff16b
24fa1f2c
149ffbc8
28471c22
e8500192
2b941c20
e011f99f
f138fe18
65ae153e
1f8e0ffa
2266daf4
206cfdcf
f5821038
06fff5fa
e688ddd6
2cc6f194
0e501fbe
f4d7ff62
ecc414d3
e141f63a
ee73f34d
f204f143
fb720cf2
03cc2edd
0263fb98
fe06e525
f1a2d5aa
e572d785
d1ddf503
e2b52bf2
a1181fb4
0d7dfbee
cc931560
0c5add82
cc75138d
11fe0b3b
11391f37
2058fa95
e7c50d7c
1cf805f6
f56ad6cb
521819d7
fbc01430
d81227e3
0f7fe1f1
130615cc
13590853
30f0ed3f
14ca3fa3
025e3014
d089f3db
df4707ea
ffc8067e
cfba2bfe
2065f10d
28a7e0b7
fd131049
2775f165
fbd7e587
fac8c987
e20c1002
0a000e4c
c0ba1d5c
205312ed
10bdfce8
098c2318
19a6ead6
f78af663
eb7d0bc8
396018fc
fd50cffe
01ce2824
3adcfa4e
b224dbdd
421f043c
1b1d0465
05272629
2b25eccb
ee370c50
0ffbefe7
0e69f1a2
05c10a10
14fe055b
0dfedb4c
e417104a
e12a216c
10fb01dc
f0c02141
30cc3b6a
f3c6daa3
f51ff715
0270ab88
ef0e0a19
ec48ea94
c4ad2093
2aea098c
f5faec14
fe9bf018
1a10e915
0261287a
f567fd1d
fdc6d086
e143f863
f5f406cb
ed28da30
33f1fd0f
01ca1a92
ffc20778
03fa0406
0436f723
df8b1678
16b22d6c
0a5ee94d
1e4efc99
14c2c5f4
1dd6d964
c465063a
35a402f6
dc7b0a7c
e9e71406
ef8f0786
01def777
c485f2a9
f3e40f9b
1e051514
c3abda5e
b66a0b53
2c212caf
f32f1932
fd13f992
34dafa2a
e87c0ff5
04e4f0d1
eb46d0ee
11aec601
1b0729cf
e23c3966
30890745
03c6f42b
0c42feea
1e210744
c90ae67d
e2de3bae
27822948
0ed826e0
fe8203d5
020be591
009efe39
0a0d0056
06ac05f7
10c81025
ff8cfef3
d6a61331
dd31f477
f9caf5b1
2b672325
eb9105a2
0d0ff710
d45ced42
1514fa74
07cb0602
1b083996
1f96e58b
4dbae73d
1a9804e7
0fbc008b
fa6e1bb3
0b2bf207
d25db2b6
ddeb085b
01830140
080ad9a5
d4acdd6d
1281c6db
cd49b179
02e0ec9d
0ac0e516
0692d218
4dda001d
e281ea9d
2642f362
0cced6a5
b9481994
14d4543a
408d201a
2b490315
f8af0b8c
1ba0d461
02c02603
10fd07d3
3188c67e
0ebf1be0
0da70261
f5affe51
f9cdedd4
f5b80eaa
0d1ad2b3
d43cf892
da000171
0933c629
f1d9e5ce
eabccd81
07492597
cd64de5d
fb46ed9e
29a921f8
0ca0eefc
d7f1ecd3
cacdf908
d937c8d3
0571f596
e79ee4d6
0d2aec91
ec41cd16
0740f391
e57afcf7
ee69d1d0
ec4f003a
f74d23b3
f2afd2b6
18f8f328
11500337
0bdaabd3
df1a1e91
047f4e1c
138afadf
d115c89e
010ed9b2
efc11b63
abeb30ab
e34cedc2
e93a0600
0e591acd
c590b0a9
dd153d33
2500e14b
17f011a6
02f8d2f3
e3a5dcf5
19f02204
e8dedef1
28342468
14282b54
f6feccfe
eb7bf90c
e7d4025b
107f1c7b
09d7bc69
01d7fc4c
ea0f1db9
f53d0d5f
f257dea8
f8deee2a
2c1908de
15cede45
e98407ce
f682e9d1
b21d2e21
0c7d064b
f6e3f438
0f0a364c
303def85
36ffbcb0
16acece2
03f7f71c
dac4d694
e895c491
23321df9
e96313ff
17572699
fe610d92
0776e36f
04b9e3de
f8a3057f
13fc0241
322dec78
0d6cff4f
f3e4f801
f9e43bf6
124816a0
017cfdfb
fced1224
3be20590
aa960798
26e70851
f6e3e136
1e5136b2
c9b515c6
e7942e27
0ecec0e6
e07402e9
dbb60abd
19a2f588
e21638f2
eb0d3060
1bd9e802
097bf88b
fc68cb60
00941505
218d0ea5
f9f5e05e
2811ff0f
016304b8
f30eef87
15e20967
192a01af
1a02fee7
3477e659
0857029e
fe2c0f33
ffcade7d
200afd3e
357f3212
4693f356
e956d886
d9941f56
e7e3123c
f382e767
10b5f4ca
0795d212
103ffb28
feab0fc8
f87af1d6
e41f0423
c1f4f698
fa871a1e
d3ade2fd
1788161f
07c8b812
fd70132e
ef5a4a17
ea45018a
11d01cc6
0f333b4d
233ce491
f0f1f522
e18adebb
fcd417f0
de59fb1f
d7410484
1b02d408
d35a24ed
185109b4
0b372cc9
f441e8e5
1764df09
1dabe6e3
1033f9a8
dc73000f
2c054521
ec640439
f0b708c9
07a21165
bbcade95
f703f0e9
ee832762
05c2fbf3
a6a9e804
114f1def
01efd8a1
1951f949
baf12196
2114343e
0c040d8b
e9d0d67d
e45deea1
94aa279a
d756240c
1d50d448
e47af5fb
248c243b
c950e0bc
186de36e
e62ef5c8
1aa317fa
dcbbfbd1
f439fe57
fd59c8f8
17aa1c1c
0ea618f6
0d2b04b8
25790d50
0820b8e8
10e7b3bb
0506e8a1
e81b46bb
ff1f1798
20a5f046
08c1ee95
cccc2f25
be7c2255
f310fa3e
efee0070
38ebf312
0193f06e
0baff6d8
06eef517
23f5c1ce
f8a22c90
d8482659
8aa01693
ed8e0f61
1048f7ff
1cfbd482
14be02ef
00161924
e4bc0490
ff7df54b
10facbc6
07b6ef00
fe580152
1be20c7c
f7d41a40
1e211c08
f2b720ad
de70d245
fe9b147e
3b1517b4
0029f687
ec5002f8
0ef0016f
ee9aef43
089ed841
eaef3096
0326ebbb
e86dc54e
119920b3
f8d4fff6
f14105a0
df2de223
ec79f8d2
00fdc47a
e8ae022f
f135c6f7
f825e431
0b7d3ea1
0b9dbdb1
f4c6092e
0b592db2
fd7add64
2975f8cc
33d0f3f1
fd910906
c7c20f47
f8b2e82a
04430818
c983f5c4
43043510
e526e37d
fa001fda
4161eff8
f68e4003
3ad3ec6a
0ec8359b
20031051
f4d0de42
048af346
ac5cf032
52aba69e
3285c075
439c0ef7
dfcbdd12
257ede37
ee060c9d
d3ec18a7
316e0c4c
079132c3
1aff073d
11431c67
2e86d4de
eb60ec5e
d938ecf3
17d3ebeb
e32722d0
f88212f0
0ed615ac
cb3113de
c6540cd6
1fdd24be
0a5f2872
d59afc3c
eff0da3b
f729cd16
1392050c
d3bad20e
e7100788
fecddbeb
d8b115b0
36cdff19
f944e259
028a0b36
f5cd1fdc
f39de0e9
c884da61
b1f6117a
ff872941
b9efc486
0a25233d
dca5ed37
3d5e0c08
2581cc52
17c73361
f136cdc1
dce443fd
51e64efe
39b7e204
11aee162
f06610c4
0edcb7a4
d1f2f14f
f3db5b55
0acdf348
ee4e4e44
e49407fd
02f0fd7f
077d1f97
05caf6a3
e45c3b8e
ce74fa63
19160f8a
ce361cda
05bcdd9a
fd80f4a5
deaa0c24
e9d2f17a
183eb179
f708e1b3
f0cbedfc
157a2222
0599e229
f8aaf7b1
f7993660
e5d9ea6d
2563e3fa
01a13a54
d96616db
ce945a8f
e4290e2a
34783d65
ed07fc49
db991ed7
d24905fc
2a2eedf5
df1cfc07
f6d71419
fa03d859
3ba4182e
141b1f25
051e32a0
2f6c16fa
ecd7094c
ce6def5b
0bbaf143
f341208e
35b6e9e5
fe912469
d42906b8
f396189b
0d18d158
1aab0ea7
ecdcbc2c
f3860308
dbff13b5
16f42a35
190f1c64
f9b70eed
d6ce08d3
110a2f1e
0ef50633
da30f811
f74a085d
f99c22ff
fd4cdbcd
f224d819
f29c01b2
0714220b
025d1bc2
fac4cdc8
d935eaaa
18c009b6
1cd0fa3e
dc7ff424
ee76fbf3
0293fe99
0235f062
43a1dbd5
e02607e5
c3f10363
c9652b31
31d3ca58
dea2dcbd
1a46e8da
0d62fb46
d81527d7
02e13f23
0ca0f44d
ff01f264
1641f429
d2befcdc
d74a1675
31b4e0e8
f0e5000b
e06ff8d1
e065ea76
e056cf7a
0322f514
05602e4b
f486fa16
3429080a
f160f354
0cebe61a
c44c1897
31f71036
2eb7ebf1
faa31b6e
08260099
22d8104d
d1ad1cb9
157f1505
f8a4f2e9
23f5d4c0
23e70392
4404fa52
f95fe1c2
3f3fef71
dc27d635
fe1524a9
e1b1135c
1a66ea6f
c343ec20
2500da90
fc63b4cd
1d35fbed
eeec1429
d6e2eff3
10bf0ce0
f9b5fe51
251e06f5
d3c0fb03
07feffe1
0c1cfa78
2000df19
29afc6fe
fbf31bad
d0f0199b
d9ced72e
f5d0eb02
11a51899
2079eaa2
12dcd8fa
2a33ead0
dcfdf1e8
07c35ae5
1505be27
10ca26f6
00cfe42e
ed42e556
0406f9eb
e6f50a6a
184bd43d
d445de6c
2140c912
c8504f14
292d0d43
d027d19e
f08af1ed
1d88bca2
f1d8fef0
0e53bfbf
cf0bf1b0
ea941edf
1785ef1f
5ec7c954
1ea63e59
166aea52
ff80c13e
f24603ed
d7d7d01f
d4dd25ad
f446f688
117f6904
ebde21dc
0a00f429
f775ee0a
1f98dd1d
d706f7ce
faf4f928
f9b6dd64
cfca00ea
0c11bfaf
f92203d0
1c3dd968
186eea4a
fba9e50b
d99a29f3
f32302ee
d491de33
f036db97
c402e80e
0d981661
19bee624
eca5da05
03a94136
237e1326
0c8f05e2
c223cf10
d1680162
32a8feb6
f235f2f9
41afd780
e9e13471
f5a9e758
26dbc2e1
ffca00fd
249a134c
1b6205a1
cf2f0d8e
da79f566
f79d0b59
f9f1f14b
49da0a36
2133cd34
2da32a7b
039c07f3
0d00ef00
050801b9
e2661eb0
2bd71781
eb3dfd56
dd282058
e22e2970
f77c1700
0262cdb2
161f1dc5
0aa3406e
01f2e06d
1462019b
dc4c153a
dc40f571
e9ad08a3
f434d241
ee73b474
fcdff42f
f801123b
52520a54
d2fcdc6a
f84e3257
edd5172b
e2e1ef5c
