02840c94
d945eafb
f254ea9b
2f930f4d
22230096
f178fe7f
e9350366
d33221e7
b89ef7eb
ee3137fd
35bf177e
0d9c0fdd
e64211d0
e92403e1
06b70754
d5872fdf
f5cd248a
e0ce036e
135c0e62
f30ddb69
0de922ed
053bfb92
09bf1ca3
fc1b34c3
28baf060
f71623cb
141137aa
c8f0e801
b52a2389
e8570379
046e16e9
0b79e884
0444e6fb
eb9cf258
02e3f1b8
d596befe
e4860ab8
d0842513
164fc0ae
0bb40bac
e9c111b5
2ea71656
0e62f8e3
17ccf01a
f4c8f1a4
f20f2725
2278fa7b
fb3f0769
14def85f
d15dbae8
f9d3d867
0f1e2e2f
0da51054
e295e3a7
11a60f34
23173fcb
faf5222d
b737f818
fdd60559
326d1584
e9750f3d
0aae1a55
e9f3bd6e
07721b33
101b0803
2fe8e35d
0d7bf805
fdd4064b
5172f0ef
09ddeaf3
e4c5f404
efa7eb55
285edea0
d32ff8d5
e56ef9ff
0fbc01d1
2701f298
06ea070d
153ce8dd
1dbad1f2
2fae1053
0a5ae871
fa0a2016
01a7cd9f
21751dd3
04731cb4
1074e3ce
1fb63bbb
2b371733
1f3a327c
ee25ede7
11e4dbe7
01822399
1d830508
fc100a49
0b9ff711
decb0e72
2242d664
bf5025fa
f5800cfc
020cd8af
e62cf945
1e19154a
bd0a3b77
f9bafd1b
e0f2f177
bd4719d7
f436c5fb
a2ad22c3
f9721d8d
3219d4bd
f6501a5c
f26f266f
1a6d3644
cb7803f6
f729e7bf
1b650d68
1fc0fdf4
2fa10ed8
ded318ed
0081f848
00a013ea
caaa2124
1d00cb7a
af991688
c31bea68
0b06f5d7
fc700e35
00d221ce
c5a13a07
052de8bd
37170e3b
08d8ed57
04c3e6aa
d7a34546
f5f12de7
e53afb74
ea96f32e
2faf1eb1
1a34e90f
1f38fb4e
28901776
088300e4
119fe586
3ccaec6e
f123dd1e
14b8110c
f29c0d33
f320ea64
26630720
09abe5af
e9a2ed6e
076f1954
f6e71993
1cb6e753
fd88c3de
064ae7fc
ea340f40
08feffd1
0388f31c
f1e02ca9
0898f25c
02fd1fdd
0cc1e9ff
2882d73b
1a8adefb
ebd9001b
1c541c32
0e1f2820
0317d312
fffaf33b
f9b6d588
17c20e25
2bfd1983
2521cea8
1b070ca6
0104d5d2
221efd29
1f8fda90
37cf239f
40eedf50
2aa8ef64
1838082f
bea366bb
fe74f54b
d32209ce
06f008f3
fd550230
0fbfece7
06db051f
f47e22e0
fbd937ac
d7313c8a
156bf2b0
072334c4
fe48f968
0aba1332
c684e1eb
e3e42209
edead63a
02cf23d8
2e63fc3d
b37d0664
0817e12b
e0232ee4
c1b7dd4b
e92f0a54
f9d0cf6c
1f2de505
05e3ef77
efdb23c0
00dd406c
156b025e
082df5e6
e9a420aa
07772cea
f4fa112c
0bdafc8a
f3e50106
194ae542
fa90d48d
174cdaca
1d7124ff
f1571ed3
1fc93193
f7da1c93
d5de0432
2147021f
fe7cfddd
1ba60782
e2b828f2
f94ef5ee
1abbf081
0c83dfa8
db3bf2b6
dddfebba
fd5df6f9
f21c4cf5
2256ec52
ef21fd02
33e7fd53
0e583115
102df2f8
0bb8d594
0862b806
e216ebd2
f6c5fe22
d73f2bff
e5d8f609
29b4e381
237201e0
fb14de79
dd260687
2e3d2f58
e0f90f9a
1f5f12e3
22490e27
22cce4bb
2d953287
0f7810dd
e49de4a3
17ab061d
16f42990
f6e2d3de
0964eb17
346707b3
043a02e7
19d72af4
1c22f2f1
1af416f0
da6bf3e4
3c41f573
0b64074e
fa0afc9a
fee2f8a9
24cff1b5
f44cd956
a6c1f441
e697f8cc
f8d7ec5e
049326b1
c4a2148d
fc3ff462
ea4a0c61
f3cbe359
f7e12c43
ed0bcaca
f3ff0955
aab102ff
f39bf1a7
f87804c4
0bc0a3e6
df40f4b8
16f5f02c
fddf15f4
42a119e2
36b5e270
14f2fd74
d30410dd
4aa7f7f8
f4f52839
0c50006b
af8dfbce
f892087a
ca34252a
fd771281
2479f54a
00f10396
f34f14b2
038a4e60
d2db1c88
dbb6fff7
fe0ce15d
0542dd62
ff3e170d
e250fcfb
1de8fbb8
0f9ee55f
1cf90057
fb93e508
ee841fcc
3c07161f
10b0fef3
ab39f9e8
0c100b40
de5de4cf
fb8a00fb
ed34d014
d8befe9c
fb330300
0aa7f1d7
e40f1ca1
f689e980
fe9e3891
3ce8082b
f17ed236
1489d43c
37af225a
1e1b03b9
eb3deadd
e8afec11
fdd30799
f1800e88
4ab43c88
2e4505d4
b8251044
1408f993
1603f64c
2da9dea1
1a02d96f
f253da4e
cc1a2021
0f6ce8ce
e31a3d1a
1fdefa33
f314e561
d83be814
20a22eb4
d90420f1
0f331894
c8c31af5
38021b56
00050b3b
18f8f31d
172a204d
f1c8d9f3
df1afa11
bee200d5
168103f4
09923293
0b22040e
343bfca4
02e5f222
f91c0292
104527af
c716049c
d6b11a4c
1fe6e74a
f1a2fe53
d5af158d
3b02d15c
d2c228b0
d3ebef82
bb5a080c
0d65f42d
387d20b5
38b1e5d0
fd421cce
0b7cf480
fae7ebb0
f65804a9
edc5f13d
f7c01a16
02fbe45b
e1ecf4db
f090eb3e
2ca81071
e71f4455
f993f0e1
c972cec7
1ce1f978
b888e678
e8d82a07
245b2dcc
1ecdf22d
fb73edcc
1dfa066c
f62e1773
e78c0bd1
0c8c153b
1e20e8c3
e99ed6a7
f103e0bd
1528dc5f
20ae03c7
f24f213b
151e28ca
1a94040c
f371e980
f6f25383
fb170b23
1c750320
f00bf5a4
fd71208f
23e5096e
dd44255d
e59ef515
d871f6cb
2d5e3961
22fcf2e4
c3b50339
0388e2b0
0929ed4f
f87727e6
c675eb96
deb0f020
ce4a1af1
e87a02c8
cfd2db2d
ff732ef0
c45b1bd5
f783ef26
26d2331d
cfcc25bb
e3de0894
d9111776
eba3e599
5a891445
f3ec3574
06e5df19
1e30123e
cc18fcf5
33e7f135
d6a12b1d
ed6a1607
fb882a35
24ae14f7
d95213f4
13d5052f
d01cbed5
38071a48
0254e2e2
0f20f62a
18300adc
0f8d107f
ec153c0d
17cd2678
edf448ae
ead9f23c
1109131b
41dbe22d
c3121c13
e040136d
f61933c1
c0e32d6a
d8c6b516
347a0f65
e04bd498
00f2462c
10a0e6e3
dc7f29ce
e3410ecc
0ab4ea1a
43f5fae1
e81d032b
147b1a1d
de2a0ed0
fdbf02ca
d5ed07a6
03f7ebc3
2a6b14b9
f647dcd3
ca96438f
e95ee069
46b91a43
f52dd0bf
1324ef31
20c7b202
fa09f681
37f8f646
f7b51258
0261f142
06b72939
d6551101
fb86f95a
00472608
175028dc
f853f875
b326fce2
0899de3c
3afbf2bd
f5ffed9f
d4edebd5
1aa52bff
f876575d
1839f516
164d02c8
0c8ed587
e7f3fdcc
2f5c082f
f70d1338
f6572eb8
bf42f0d2
f97d10e6
dfa23242
0872f112
f7bf244f
0bf3fd93
1cee481d
0312f913
fcc8e5d7
c31f00fe
f2b1e5db
0810de32
2090ef31
0f9b3bbb
f0c1f5a0
bfb5e69d
d4880d7a
dca0fe07
f16316b1
ce692013
2ed0c58d
05f2f074
4fd943a2
e395fd53
0d231b40
2adccf93
e83af0bc
f36712e8
e907fb2d
2bd8157c
30a3ec16
0b5c24ef
fee8deff
dcd11004
f83a0349
21f00954
08b812d3
c92fdfc6
f9ffef26
19c3defc
1eabf03e
2850e4f4
0eecf6f0
1cf71428
015002c2
cff3d2a5
f92d19eb
3ee5f56f
04fe2263
3159b8be
e1630a7f
0f3bc5ae
3d160fa1
0ec3f7ed
f76c063f
f1642db7
161cde1c
1ecfe491
b9fff986
e0b4f5f9
1239fd0c
d3a53cf0
eddddcb4
e6a8d8af
1076013a
0e70e7d8
00bbd08b
1e91e477
d1d5eda5
e7db1907
1cad154f
4598e6ec
e60d0ee5
f69ff44e
047a0a7d
ea05fa94
f4a5d8be
fba01b29
b75113b7
1a52ed63
0b041f88
c2d21107
fdf9011e
1299e728
028134ef
efbb14b3
17acfe6f
494628de
235ee049
d3c21484
0709d565
eb40f28a
ef44d6a2
08eb3599
0175000d
f42c1ed2
e7891c0f
0bcce950
2d5df290
ffd04175
ebe93ed3
264c07f9
f953e4e2
377908b7
e161fd28
da6a24f7
28520de5
2739fc06
2d594be2
de140105
e71cfc29
ffcb3182
8287d483
0da7f10a
fcfaf88a
03cd2621
3105182b
1c97e317
15d73104
37c2f7d5
d523c1ed
e6eaf5f4
dafdf6d6
eddd110f
e13725f1
f313e149
f4d70490
e8e5df16
de9b2387
fcd125b2
11f11ce8
fc61086e
e96b2bd9
7f1ddd12
e456a70e
1170c286
04aa3267
cca0e435
e62bfc01
315d0d97
1fe204be
0cd90173
099113ca
eddcf572
0f0c17ae
d972e224
f2b7bc7b
2019ec41
cf4d155b
f2e0db2c
e9c1e47d
205fd3fd
32aa01c2
d7cb1885
2074ec6e
d9b729fd
11d81017
e2780684
f6e0d94b
0f781a9b
f60e072f
0880f61b
de38f1f8
e32cdbf4
1b460280
0658e55d
e8ebf5bb
0af0f364
16920240
ebbd096b
1284d131
c68ffefc
fdd6df7a
eb16de0f
b60aea6d
24680bd3
d743097b
228d0be6
f2411eca
fd10e075
dd2a0528
ef5aeb3e
02a8eb38
2991145b
ee1af8ae
0c8b01fa
00a1ffdc
28e72649
03410676
e1ae2495
df39033f
46a70e25
358d405c
1535fb6f
059ae29b
287c18c8
1b2feb3a
d67d2991
161ade02
e458e858
3d7cffe6
a3a50eba
11d92222
f444345a
b3e8f111
03682268
11773751
f1102a1b
1622fce5
de653dea
1b7df182
1ebfdc62
f21bd796
fcd9fb80
e7710981
f28b0c3d
e052d669
f94bc5c8
d8010440
f282c0ae
167af845
05acfc51
da273d08
f9faf292
1da9226d
2d8d062a
18441756
c6cd15aa
74aa03d1
fb522ba5
fb200542
3696020f
175efd47
1277f936
1f710b31
ede939f7
35c7f3fd
0b43e4bd
0fe4e709
071ce597
3fa6f2ad
e1112f1a
1125ee87
ed85080a
c7e5c7a0
0ab416d0
d71ceaaf
cf96e63f
d722f747
e67611bd
fb2f14ca
de3ae36a
0e3df42b
db1311c1
06dcd4d1
daec2d38
c09fe4a9
efbc1da0
1d4303af
1c97f3f0
09ca1378
e84fff6c
ed28e666
ed31ff19
eb272789
1c77da6c
e146f386
03781611
2c9a2202
03251c14
e318f764
ea48f428
d9291c0d
b528e967
394e07e2
0921dfe1
1a061348
08032fa8
2202e249
0afedec8
e843f795
27dae440
019bfb0b
f3bde2f2
ebad04d0
0fde0c35
e0f1eb6b
cd6533c6
3937e7db
12da0da8
0b8b1467
091df974
183ad617
2960eb62
f779219f
013ffe59
e58d1e3a
1067cdd5
2b7df0d6
fb62e3d3
2e5eee1e
15f6e152
3429e816
1addffb4
dfc212b0
b23bfb32
fdfeee52
fba4e898
5009f0c0
1b791bb0
011ce41f
25acf3c3
9ebdfaec
e90cd0fe
067f1018
1143d10c
facbdf56
316ac945
d4a9e5aa
206f1a74
b1d4fdcd
f13726f0
4702ea48
d956db79
ffd6f5f4
e9f21cc0
fb5d039f
1b0f2ef3
efc6f549
cbeaff52
037e254b
0f3e1c15
f1e9118d
2a5fe13c
19d532f3
2300e34d
dff5fc07
0db42865
03420a0c
2f8819f6
d1feb2b7
2a2ae9dd
0769d4d5
ef16f7d8
0d96efec
e8e816b2
c57ec4b1
2b95e077
f42dedd6
0aaf1a3e
0f7ad668
08131372
d68ce5cc
149c22a2
e8901daa
1a5cfa3f
1a37ec08
a87dddb4
1719e567
da801881
2df6204f
e110055e
e37d13ec
eda1e598
f800fd02
1dac33b2
dbc91305
1d1e35be
eaa013b1
fc2f0455
111ef463
d1c6f143
dbbc1056
04c9f0c1
f0160d7a
e9b123dc
0dcb19a5
de5ff43d
0b2726de
15f9ece1
1160cda3
efe80fc6
c7490ec0
19f9cf03
170b0e3a
da921e16
e37bdc01
edc5e357
cae7224d
fe7619d0
0c46fe2a
dbaffca4
ef82030f
15fffd91
d152f04e
0b0f26c6
05fe1853
f9bd08b2
04602bf7
e76f0906
2017d706
25f4a4f3
09193396
ea33f1ec
0476fcfb
defe0f99
f3f6164e
0d1dfa8d
dce502ed
086b1aa3
e5b31b32
fa5def3b
1db9eeb8
e5954b8e
d548dfd6
25eb172d
e3a7eabb
d290f32d
fedb11f3
21980eca
e69e1bfe
ee770021
e2f2e545
c1eb07ee
19301013
071e3168
022408df
30b6dd58
107bde11
3115e04f
106dd17b
c2e8fa7f
d1a5324a
34c20af0
da80ee9b
0775bd53
f8592324
fc0ff279
123e1fcb
e627f952
0a0fde9f
ec2f0e5c
2a1ce949
1e8c162b
e73fefd2
1f151948
dc9f18fa
ddbe08db
0a23c892
198cf1e2
f29b0007
0ff70dd6
fc86fdab
f8651c1d
d3fefeec
ec640662
194d2c6a
2ff71b24
22050833
c89afa15
0a37ff65
f7d5f5a2
eabaeba4
e558fbf0
f72ef42c
bae634e8
cc27ccec
2adef8b9
47cf0d2a
f097db27
d2700122
e6e6c2a3
f97aefb5
e2a60e8a
c6d91aac
ec632aa0
04f9dc0b
f1363320
d3391eb5
fd513654
29f8f55a
0a1f242a
d875101c
0a18de98
06c511d1
f385e3c4
078f574a
e96f01b4
01c33c29
290fee7f
05d91bfd
b62423c7
0603015e
4dfb0543
3dcc01d5
01b9fe95
bfe9ce27
36ffef7a
f02b15ff
fa17cb26
0874f4c4
f156f066
09ca201f
08d81115
e0b6ef8f
11c30617
dd5c1db3
0b4e0375
1efe2540
01f1d4d4
24e4f05d
06def112
f007f889
e9e1e1b3
