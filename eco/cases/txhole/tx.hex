49813d76
16d2f97a
12830739
2b41eac9
3ebf2d02
d5d5cc05
1dbe25ac
feb40df4
1fe4c757
e8460bb2
0c08ee3e
cce22397
4314ea4b
f56708ef
1d2b22b3
ff9c00cd
11f2100e
3a8b07cc
282d38cf
efef0a49
0a220bc1
24e3e288
d550c654
2f1b1fc7
2395f709
0440c6eb
181df2fc
0f0ce58b
3bb5e976
ede322eb
d9c9f736
d21c01ad
1b4923de
02e42f47
edfec227
ee2827f0
04e4d042
0dcfee46
23c92b6c
ebf513cb
f36420b9
ff90147e
fe940634
eb191fa8
f82f0dba
1c00ebad
29093f88
0b2b1e59
07a5d282
0248e024
fa84dc0e
0d692941
eddd129d
0847fc90
fbb8db3d
0001f083
c8ff1ba6
f12539b0
f401dfed
eb75e06f
0e46440e
2c56feb2
2039f4c0
dd163136
fcc9edf6
c159102b
fe47df31
f4810a80
dcae108e
db0708df
f6170d36
372df58f
13e8dd0a
c84f1d38
255334bf
e7cdd0de
341ff665
fa131149
2ca2eb0e
17f80a8c
1866cce6
f4f912d1
17f906a3
ebb6e6df
e972f195
fc882984
10212476
f1a6f4e3
3520d6af
f2a127ac
f5c1fd78
04def44f
cce2046b
290b0a8c
ff640bdd
10ddf05e
1be5ed2f
20831a56
e91925a2
ecccf945
e086f092
c1342be0
0d0c17cf
0e15e43c
019bd59e
15872c8f
2c981a76
1afef30a
f70e0ccb
196ecde2
ed3fd46e
c84eee43
0522ebb9
fcd7f5e9
147b0cfc
f6ac0ebc
1125191c
24276541
23b7ebae
18585c1a
b34618ec
07511a52
0b5df64a
bab5e234
e9f304c7
b9642e96
12551035
31f1189c
f393186d
0d08e862
f5e4a8f0
f978eafe
0487e192
07e6e833
fa4fd89a
4bf201fa
020ef729
1e0d1d57
e17815b5
dd85d47a
15fef984
1025e6ce
0e3df651
b635201b
fd06cbf2
1055b45c
dfeedde8
0632fb62
f922ee6b
07c617cc
d3581bde
04e2f0c5
17f4f8aa
02552ded
07a331f2
efe5fb69
e1d9e3df
e569094f
47a7fc7a
03740a84
09b4f9d1
0d16235d
0c52fdf3
e17d0137
3758f841
1ba3fda2
d3680515
aa01f0c2
e01adad6
f7ff00cc
e1200616
d71903dc
4228c4a6
fcedfdbd
fa781e73
db1be8d3
1dfd1fca
01882b7b
bd9e1ef1
034d278b
fbef1351
eb4d01c2
ce8d26c7
1924eb62
0af4016d
f459eef4
e31a099b
001fde74
18f12347
1a2cf4ab
1a541f8c
1e54b496
31f6bff4
086005b6
5259fe05
f56efd28
bec7eb7f
3f4a0a70
e04010be
04b43819
08cc1983
0e78f4ca
07f02cc5
fa47e372
180d01e6
1322fba9
ed8bc804
f478f0cf
4499ecc0
09e5f2d8
fbf31cd2
ba96ed95
e7b1ff40
316d1c29
f3cde7bf
f5ca038a
0422e7d6
eeaf3236
0026f213
09740abe
ce821943
fd311322
d6a2f3fb
fed7f1a4
de76121f
f250e8a6
169a09c9
1a12dd50
f63b2363
2193f1f8
fbb33c3a
05e0f527
fb081633
e380cd3e
dbdffe79
24a69f22
2be7177c
121fda1a
25640acc
262d29a5
e1f3dd6c
df462a0c
f8340aab
eddcf3cb
d3b5d4a8
f6f3142d
27d9d2ef
f71610c4
c0fcda36
0e08028f
e154ffad
00ea2505
402fb7b6
393ef949
d375ede7
f2153595
11f0d249
c3aabfe7
0c330b6e
dbc90df6
19fdcb67
f9bfd942
e516f550
03a40fc1
13bee461
133cee35
02e0e4aa
0142060e
2248d104
fe2336fe
de09f72d
187403fa
9fa1209c
f921dd7f
09e7cfa8
f894eba6
2455227d
06a918cb
ce2e0362
d5310fac
0f98131d
f37cb399
30d7f9d5
06c7ea9a
f8e9fa94
05230666
27482e2d
096ce42e
162de080
106c09e6
037f1091
037f003b
0fa1d49b
142fbf32
fb8ceb81
d7d2364b
15a6f1b5
a7e221cd
f7f1d4f2
158bdb6b
d2151bd4
1497d7d6
0360f41b
27ce4e3c
2485cc04
1e99eed5
0ba41e44
dfb9345c
207b0c31
f1211eed
1f604890
eb8b2be2
1ea82152
f900ec9b
dc65f50c
dbd00b23
f53ed477
e1a601f5
04a2f1fe
f25b3770
16e5c183
17c843bd
d153fcf5
3a66068c
18a9e730
1ed14a7e
e815e0f6
22ad397d
2e5ed63a
e910068a
296eea53
2f2619cb
1c9bc578
fa36e232
452624bf
dae10602
d9a339cc
e0100718
1c65b556
2a55f2e5
ea871152
dd930391
f583105c
1765d082
1c1dc01c
0c12fa24
00a90b7b
0cf71951
330e2d24
02960156
28ec1b49
2c841817
0696fd27
089ae37d
5205e7e1
496b15fa
250c1725
ea2e26dc
b37df397
ec05d7f2
096a044c
1719092c
e3b4ef21
f27cd630
31ac249c
00103cc0
f7f33ed6
f994d9ed
1ecd0359
2351dbeb
febb275e
0a4f40cb
e77b140e
3253f964
01fef73b
1f860825
fce5f1d4
069a0480
08042050
1882db6f
009f18d3
12c82a0f
1184f140
31ad022b
2374fcdc
d4c01581
0e54ffba
fb85fbd0
03cbf17a
d838f752
e4e4e483
2df2c91f
2009eac4
f3040642
2e7af302
02d9da31
db6f1031
05c30314
c640d02a
e104df9a
d8ad1a8e
1afd1267
30f41378
dfde0d2c
df672f38
04301819
fb6f07f2
feeae41a
f30ce34e
2b2a083a
0a9b1893
fa14f8ce
edecfaf2
114dcb7d
f74e18f9
19dee8b9
ec5cfd44
d0bc229a
f8d6049e
1a27f8ce
10660042
142dc23b
e6670dae
2254f3db
13e91ac4
29a1068d
f8bd11c6
1b43d528
f4620a3f
fc590af6
34581c4f
f1c10291
09a5db30
398b08ae
f1441765
3e1ff335
0a43cd11
2b01fc61
0a5024ee
ed8af7ed
052ff75f
2e5ada83
da1216e8
325d0c86
c8c5127b
133f087f
fdf00bb2
0f040739
2aece660
e564f0d3
147d069a
c10dc924
1eb1ffd6
f0bcb7a7
cc7f37b1
33b0daec
0650c330
f59af704
1c69ff72
ff6040c9
1820cfef
05c11dc5
06c5e8e2
d354f628
ea963085
d5f4f743
2c81fa38
1a690e4d
f370d6a4
da81f243
09bc0b3c
fbbc05a0
e960f33b
f9f8224a
2c41e551
d5f00af2
fac302ab
074cdeb1
05a7f496
fb8d1261
10723841
d6edd339
fb5b03b6
cdfd093b
16295366
d87ce0e9
fac3ded0
0f12d3e1
f93209a7
091aee6d
fc2ade23
ebaaf956
fdfbd20d
c8f1eccc
1498e6b3
df20f79c
e5390dbc
f1eef4c3
c2801577
0db2de96
04fb2edf
d5d2f516
0facdc4c
f4190c32
d781e5f7
fab80f48
f8fce7a2
e05403c0
2cea0ccf
f12cee3c
01d201de
fd10eedf
16bafe0a
e3cdefcd
ed962349
210bdab7
00ed096d
1ec533c0
2c5620a8
f960f55b
e4a8f9b2
18b61cfd
e8891197
d403ddee
19fa2a3b
0066d8d0
2e5331b7
f834d238
fc54222e
fa0d24cd
199900ff
0a7a0824
e1710f8a
3772c7a5
0e0c13ed
e72cf1f9
ea18e0fc
1adb0fe8
0564399d
0c7bd96c
ec04d316
fd37f686
1aef06d2
dfd92650
f37ddefd
c861fca0
133e28ed
05082092
0a5a093f
1cbdfb6e
06da1678
358ae92f
057c0fbf
1ba43f60
ec38ea92
d483fabc
eb91f88f
0ca52331
09d2f35b
ee1dd79d
07781d58
2d68343d
095bbbea
0deee638
0804377f
037ad7e9
bf06f6a3
f266cac3
f588ff82
08950de7
32bc2e24
189a1c59
f618f527
10c6151a
12a01a1e
d85e0bf9
d689e25a
e66713de
ea4ef144
2005e81a
edade95d
14992c43
d00310fa
0cbc140d
f2810bf5
f305e205
0c06fdb6
d1c7153c
ea4bf4f9
e71ef6be
fbfbe03a
12931b33
0a1935db
007401db
2a67f265
eba3eb1e
01e0f51b
d7c7ff07
f75e0052
18c9176f
196bd15e
daf10d84
ddde0add
330627c4
dd8ada7a
f286ee2c
12e9f59e
1a42ddee
ee6dc428
32d3184c
df0ecced
04fbe2b3
f57a21e7
e999fca6
3044bfa1
f2ebff3b
024ffd83
e9d1e42d
de711e9c
1c8b2157
07d6a88d
4c06089d
e31f12d9
f949f334
084315ae
c959f8c3
edc9fd73
0eabec39
1e2c1199
0d581382
e00bf85b
156ed8c6
1c51d378
09d2c938
eee41798
ea5a1fa1
ff811554
1819f2fb
121113a7
ed68080f
28621ae8
02f00134
d860439f
f335f33d
022aff5d
f6f30605
1f89ee75
eb0f6d83
c991d480
dbf725c2
fec5f394
1872ced3
15504f71
e576deff
12d90627
f40d4257
e7dffdfe
0bf6fd5e
c94e1080
19b0e962
2b12124a
2c8d0132
dbd5f9b1
f8023399
eb58f054
f38542e1
1fa5fed5
0895fdc3
dd863744
e182c662
f379c3b9
10f10651
ff411d63
f76df7bd
0b85ce38
fe0208d5
34182130
1720e153
d505f90e
f345dddd
15ec0315
fd082681
ad2df4d7
020a197f
232b14f2
eff2f69f
08a1e93f
dbf32d0f
f253cf66
0812fcad
dfb422b4
1970dd9d
d57f06b8
7e13ef66
ddf7ed0f
0185f4f4
f38d1756
099b0e24
2236e5ba
138f07a1
f7262466
19931daa
01d7e77b
f69104aa
0d25f875
fe92d1d3
e3ec10c5
1d73f1a2
f3e7eabd
fd4b18b9
1edbe354
02f03088
65580a6b
e91b156e
f8ca3bd0
0596f2a6
3151e633
fc431d60
0cc3e823
0c245071
e16afbce
459c29ec
0b1f0d79
0938dfbf
e7a90af4
0fe22064
2a5cef78
21512f77
0cd60baf
28ccfbe1
0ba72d78
18f0176f
ddeef622
e9c2df77
f18e1c54
e361f422
09d2f689
f4b32923
ddb9d83a
f65b09fa
e4c223ff
ea1e19ac
f05e35ff
ef1d0a4c
f48ec355
e7dbbd91
44faeea0
0334c946
f3111a72
dc6dea52
dd58ff5e
ee441cdb
ee90e0dc
f2450060
24c325ae
f65bec8c
db044698
b6e50471
38dd1c1b
d068ee73
23802b14
2abffa02
1457e583
0394ed17
04f6faa3
f2ce2195
2f2cf5ac
fa2bdee1
21fcd0ad
ebeeefc7
19bcfb43
ea69fed0
d752dbd1
1ae2ca57
11fafdf8
3e29d083
ef2b09e7
141124c8
bcb92b93
ff74de3f
243c1807
0fcd1e0e
f5abf36a
3acffeb4
f747cbb1
3314e35b
052efb03
0f16defe
0eec0729
3665d1ed
ebcc3055
df9bef94
3021f2f9
0703f52a
0ce7e247
074cc8c5
ff3a08b0
0eaa1118
046aff90
f803fb25
00e308be
05f60dfe
c6a4e4e1
f1f1d669
2c902298
0861d64b
1e1d33b6
f03ee87b
085a115c
e93e171a
27eef918
d3b52c17
f84c0925
05f2e250
b88728bc
1eef126a
e357e072
0824ec8a
30e63e6d
12600948
08a8e1bc
db221627
119ae438
a86211e3
f7cbdfde
f24cde68
b549edd2
9d043104
09de0fcd
20bbfe9f
0511f6d9
17f5ee14
1e890aed
419405b3
e01fb9b9
c3e60086
0cc1253e
d72e0a9e
f3b109bf
f03f4487
0b0f0b37
e7a8fac2
eff521e0
ca8d3d00
af0352d1
f993e7b5
36230001
f9e1cd8a
27bbe9e0
179ded59
d7d70670
ffcdda8c
219bfcc5
e2bb0e06
fc7f28d8
fcabc019
d7a80ff9
23c1e916
f502a6a0
d38ef0e4
f645f112
0729eecc
f24d3cb3
f6bc1981
0364ef65
eafbcd47
22591f7b
1644207c
fa55c1e0
2aa4f5fa
fe1c2c7c
0c1a0e93
0d271b81
33a51687
0865cf4a
fd13404c
311be506
d1640adb
d61df2e8
f839d30f
dd25017b
d75405e5
10e31779
eeffdcff
fd471dcb
5769d0a9
27282eb7
093d0c7c
eeafca95
008e1865
f242d73c
036bebeb
07fbd13a
26bffb0c
205fe282
f3ec062a
f1ce339b
df5509dc
d28d118a
2432e82a
0b15fe58
dc550092
f023f7fa
fd43fcb6
3a331d2b
181d1e24
3aa4d7bc
0ca0f043
e958108b
33af217d
f4e5e46e
fa82e49f
c2f920eb
e6c4db99
c8a6fd87
d6420cc9
04d7eed6
de34f311
15fefaa5
000a0435
213735fa
ceebf856
e3441858
d69a0d37
ecc415a5
178afcaa
fcfef5c2
168afff4
040d03e4
078ad054
d950e913
fbaaf1ea
120c3271
f6d10014
10b2f15b
f80cefea
dddcd859
e7deecb5
18071c5d
27ae03c4
f45e3734
ee64fb5a
0f7d018d
c334e3cf
e9980389
011c25c1
dc7c05e8
01c9dc9f
e117fef6
0357c3d2
f412bd2e
d31d0ec4
0658e355
13d72184
1200e9ad
0a38721c
fcee27c1
fa8b0ee0
1d080cb0
0f322a05
29de0220
43ba1b41
c0703aca
f8e6de36
0a383377
1738e567
e419b827
1abd256e
f13b0607
05cff469
19f50ddf
1c84dabe
0a1c0237
e26f39ba
d92c083a
2168f996
0d950b6c
d6df1bf8
2471252b
0eb61ae8
007e49b5
02ed19d5
0a0cdac4
130202d7
e3060442
db4acf2f
e6e11ca5
1d99135f
048d25e3
089fc576
f40e07be
e69fea33
df65e24d
d54ee9ab
386ef927
fd090ee3
39fcffca
29c1f0ff
f580204a
ff16f91c
19460eb8
05be1b37
f9b0eb42
1235d694
dc02f7e2
d03b1ca2
0aee0186
e3cddab5
c9b7e75b
0fb5ffc9
05d8e0d2
bf29ec97
e57a13e3
08d6e614
fdbd1d37
203aeb15
ea8105bf
059417b7
ff7a3779
e0051bc0
1882cdd7
d94c289f
c910e13b
ffc517f2
2ac03dbf
0cc9fe0e
14952ffd
f2623942
dffbfff1
1c742e38
f563d73d
f7e3fb11
e0b2c7eb
f533fa98
16c02580
