c890f2c7
395a0e8e
3edc0aa9
d091fd92
0f72f8f7
2927fc41
1d50fc31
20c83b25
fdb60b01
ffe3ec6e
3a41b476
e45e21c9
aa3031ca
cb17d6db
d5b20e8a
ee1e3f92
e9f21e75
2c4ee175
24bd0329
fbd5f554
fa37ffd3
cbf10761
0d01db09
097afc3c
07e0f8b8
fec3090d
df7b2acb
1e12080d
d2bddecb
de4c0933
4e18e7b8
e566ef27
2e0e3777
d51afb3c
225dccb2
184009ab
1064daaa
1a24ede9
1ae923b9
1abfd594
3685daa7
e82627a5
02b30114
bede184c
16e3fc3f
fb862931
e2a2c350
0f66f2dc
3b54e7a2
f438d4c2
fd41f16a
1920f595
d7ffff05
1b5307af
119f26c8
ecd115a8
f369fd96
004ff5fa
0988edd8
2946ce63
4196e847
06bfc8d0
1683112c
016d1130
29bc1f6a
0e2707f3
457c009c
d0f0d7db
1c9013b3
12a3e93e
d22e17c3
cecd10b5
d22c1375
3b2dce6f
2033280a
fc32304c
f5eae3bc
0f85035a
3dee030d
eadf195a
0261f4e5
025dd2f2
f609ea4a
faabf292
f644dacb
254df961
e5a00361
ead91546
ead90491
f97f96c3
135e062b
eff8dff8
e3d81126
f73ae8d7
1235c41d
e296340e
1b9d0792
e7bd05f4
d4c1d63b
bb800dbd
bb011000
f587efa0
ebe70ae2
fcab0b38
077d1f4e
fe9e1eaa
e101f0a5
d9c509bd
2969e4fe
fc991728
2a8adde5
24491acc
19c8000f
102afebb
1b95e0d2
fefe1eb2
f98d2dd0
13b60d0f
dca31c2b
1ce434bb
1e0502cf
2720f92e
fd2eec78
e8070eba
1907f832
26d8e38d
1fec02d7
eb591863
0a65d209
1e73ffac
d05bdaf0
fd11b3b8
290a09ca
f4a8e6ae
e5af3f43
d6e9170f
d913df5f
1ca6eebf
0db31a2f
f6befbbf
08fd1a81
ec2f26d9
fa1de3c9
004a0b8c
11df0856
d50ff391
c5c0ec0c
daafc9b0
0465dbb0
eb8210d6
14ccf058
017f0823
1937135e
2eeafc81
367331a2
f641125c
f9f526cd
f283f20b
d8fdfdf7
f1850355
1294e556
0d4c17ce
103feb8d
fda8f4db
ecc92bfd
fcd50883
d0b217de
ef32fab0
ffa01714
0f393276
1a29d119
1b77ed3f
cf69374f
e827f0be
d3e0cd89
1d5e5bed
13783581
f585faa1
10ff102c
068f2ef5
10fdf5be
039d204e
0b8b06aa
f676d801
08bf2060
e36ad1ed
33bfd8c2
de4ced6c
04e31798
d8bd09a6
1773fcf8
3f9afd6d
092e1314
0cbb3509
f4a31200
27cf108f
195d1f1c
d797e0cc
d0e40e5c
e827e852
e357ffd5
e82cfb5d
faedf1c3
2842c0f4
01b81b08
ddafea80
36dc145e
f4e8db6e
5979fb7c
eb1f1573
fd12d796
fd66331d
f58ae57c
5cf7fa4a
1145e581
14e2e064
f106dd05
ef8e0a7c
2d0708ec
2729ecee
2393295e
eb3c243b
d7a91a41
f06a1209
eb4bd4e5
fffd0bea
ff7a02f3
065b1487
10251282
dd7316fc
034520ce
08582566
e8091a8a
f865e9b9
1f331261
ef00d7ad
19ed11ab
016a1d55
194cd220
1d2718b9
2958eb9c
f1160f78
2e4109a1
f481dd99
638ad59c
1fb8ec3f
e29df845
f0e01534
1946f860
34e6e25a
2051cdb0
1660fb86
c93fd6d6
e88aeda4
2fd1f667
14ccf783
24c305f9
38560010
0318ed4d
16ff1fb9
d05efa0b
3137dd80
db4840b0
d8e71959
238ad887
ccb0c4fc
f537026c
1a33191a
e74fdffd
e9aa24b0
dbfeeacd
d628fab6
efbf2da1
da193da7
f43f11b2
d1022ce0
b6cad2d4
e95cd84f
081aeccf
eacd18c9
0f7ff0be
eddd3706
e56a33c2
020d4ca4
e621e236
142d0dd7
fa98f4fa
0514e367
d9731ba3
097defa3
e47040fd
fcc90e7b
05b7f3fc
e316000f
200ffe8d
069ddf08
3b5817ff
ff47fe6b
152ad44e
192cf5fe
0baf0043
0925c1f5
ea3ed3b6
1f422098
f31e054c
2cc3e5df
53bff17c
1be0220c
e8b71a65
ff7df308
1640ef34
f6d2265a
1051241e
01250a93
e72519bc
f0921b36
fbc71030
04b72722
f0e81da2
e4ea31cd
e6bb2d67
cd8d2b15
fa28dbcd
252304f7
03c71723
f448fb94
6d9f0cc4
ddf2dfcd
00d0fba7
412d325d
df5ef863
327b1307
c962cd1a
f7a710e3
176cb3aa
e6ec347b
fd0b0cad
15b8ce64
f3c7ffcc
faf5da43
ee65fa33
26aef9ab
f04c14dc
ed88048c
dccf18ef
d2ea327b
210f03e4
0aca144e
1732df48
c7851da7
ff871308
fac524c4
12f52893
c646267a
320204be
3c132aa7
037610b4
cdf1e88b
d2ea0168
c6a6f8b2
33790443
de3a3ca8
1a69f21c
ded70974
f9b3456e
dd090c60
119603c6
2a41247c
d89bf82e
e621165c
d327f36f
ea991f70
0ac2f4aa
fac0ecc1
e914fa72
2965df81
f03202a8
1255ee0f
f160c0f4
05e2f9ab
f8a10d5a
01e7b634
1fe8c652
fee70212
cd4006cd
08943bcb
06b5010b
0c28dab5
19110c50
05fce6a6
03c51b78
1284df41
e7b2da33
06ab133d
cc092a50
1259f6da
22e606b4
0c3bdaec
03a5fa70
118e2f0e
e221ff52
dd66f410
07ffd549
f5f1ec38
09e10cc8
181e059a
134bf21e
23ef09b1
0c34c827
042af77c
166014c5
0e5deb0c
ed280ec9
376c1e0e
11d140a8
f081f545
fb1cc886
f71508c2
de2dcdcc
38383386
fad3135a
24c61f79
0935d4e5
f183d59e
fe6f123b
e27e0da9
ee75ff37
f0e538fb
2696318f
f0baf067
02ea083b
f50ffc84
100a140a
19daff0f
cd2c0595
d1a2e712
daa10bf8
f6b7d606
df8d0960
f3642845
be27449f
c9c31c15
186a372f
0274fbfa
0b84032b
df2c20a2
f6a70f7c
e6af0d8d
146ccfb8
04a4e2c8
fad8fc51
d66401e0
055e495e
f71b0ae8
f92be776
ff151653
148cd3e8
53ebf781
ffead6d2
16553126
f7b8381e
24b6f834
0922fb0f
194ef973
fc85ec25
0756e95d
23080cbc
da4e08a0
054a37ba
f1d91dc5
00f91086
0224465c
485ef70a
f618eaa0
29690699
bc5e3102
09f1c6fa
ff6f17bc
137e1da5
f568f278
eddbe5e1
eb2df83a
3aa8ba7c
1903ebca
13eb002c
016e1c59
0cc00fa5
f1e6edcf
1753f94b
29bf02fe
23fc118a
cff3e397
f8231b38
0c56ed47
d97a2f55
dabe0535
e4f3ca4f
34c52e09
177f2f10
05a61d43
2a512511
0a16f42d
2105fc80
46bbe64c
1aa1d5d8
fccfcfc6
1ee017fc
29ca015d
f7eadd3c
17200c2c
34fce916
fe4c00b3
2344a8b1
06e10333
f392f01f
ff96fcf0
d228e2e8
1b9fce65
16301de0
f7f9170e
1c661a73
0f630a53
10c4ce90
f72d1711
43d5f82a
ee570177
093d0b70
fc0fe970
ea54f9fc
18d6d635
0a2d0ea8
05f3f5c6
d0f3e0d7
fe8f13f8
dd3d91d6
0f170f07
10b8de80
0b98dfdd
d28aebba
09a71926
0182132a
22de0733
f668fb78
165017c3
28c00d83
feff04c5
15f51d1d
d97923b8
d6c8f797
168d2fe0
cffc24e4
ff690d26
1bc6efe3
f50d16de
27e71964
12210846
e5d601ba
04b3fde9
d4c5d290
0692cb2f
3267fbe0
f34c20d1
2c1ede49
2baafe91
28e92c0d
e6fbdaf7
fc0804e7
189ad296
cdcdcdc2
ebdb2e9a
d06d0315
00473958
12891020
da7d2244
26eb1fdc
289a0c33
f757098f
d3c7ea38
232b03aa
06bef600
b3b323d2
046106bc
2cdcec93
e5aa0a2b
4589f1d2
2709171a
2e7ed689
fc37d092
202a017a
f2c2e556
cacd06a9
e34009eb
fb90e784
e841d97e
d9680779
0a41f5eb
074521a9
c96bf61d
c4a60128
feb9dbe9
f3c4ddbe
ffa814ea
06b1293c
1bd7df1d
f0a31b2d
0cf4d845
1a592365
1db011b0
d703f681
fba2d7f7
1a59d1ba
bf29e421
1d45318d
00272507
3ecb1eaf
d4dbe0ec
e908f06a
14a304b2
09ba2c76
cf071d44
fafbd6eb
17c81a75
fc4233e7
ff96d80a
031e3d5b
fcab0bb1
33ae0efa
0cf81eda
f7d8dc30
128e0ce4
2bbce5e6
12f2e765
1313da87
0571f488
0d750c4e
d1eefe0e
1d33304e
014423b2
e5ba1f13
17d12afc
fdb0d07a
367448fe
fd53e954
e922e927
03090395
1b94f2e6
3ec5ef82
e8ddd9aa
22161a18
f78bc6c2
0709ff0f
e3e5f6d8
312d0fda
1d1614ad
e15e1ceb
ecfdc733
094cd8e3
fe501bbf
18f2e620
002ef48f
e1b9e18f
f15d2edc
27c30248
1c34f4d6
e62bfb0f
dd1f07ff
3cd8427c
e886305b
22401c55
2bca0086
0af337ae
d6a61bbe
111d15a4
0b96f2f3
1cccf13a
3534c8bc
dab6e2f9
a72ffd1b
e7e4013a
0138e215
d257eac0
3a96169c
f2c20bd5
0863fced
303d2840
00e9c466
23411093
e3da28e4
6d16ee6d
e5b6f71f
44a9ecb3
f2e1dd76
f0052b3d
dc575974
2807118b
d22a28bd
d65017de
11731996
41eb14d4
041c123f
3a7df3c2
4c581cb0
fc27173a
43b5dfa7
fc51eecb
c732244f
e01003c3
e6a8d9fb
e2ed245f
19470462
e3b42341
25aff616
0f3ef6bb
282d004d
2d0a250c
d95b31be
ff880510
f73ffa90
112a0799
1d89e7f2
c7dd0cd4
cf9520f5
01eb0068
27f7193e
12abf757
f15b2e6e
1256fb9f
1a60f333
f6190e7d
2a9d1a64
1b8bfa47
c9ac3d7d
02fe076a
1a63e63b
e9759871
1495d7bc
1e26f93f
16470312
1c8d2398
f80fdffb
39b7e905
ed30f08a
fd990ddd
e7c12468
28a51039
e1f4bc24
1bbae380
fcce00fd
ee75f9d2
0abef283
e8c911ac
392ff131
d3360deb
083fe527
2b56f3db
244d1990
d749c424
171e0ee4
d36cd81f
08bacf3e
0c7e0687
fc5be8e9
fef83976
3a2e10bd
129dfa8d
1bfafaad
0880f8e6
e9dc03da
09e8ed06
1173e79f
4392f4af
46d0e7c1
1f142ecb
0d8618c2
b6a9f8b9
f3a1f815
0dc9d0b9
016c0a03
06d8ff64
da3c0610
148fd32b
08b52b66
ef2bff54
d177e078
ae1c36b1
ab10d508
fa6bf109
0a261ab4
f5d40b65
0063e4d4
eb35f00d
0ab9d316
132fe2da
f1613dd5
26cbdea6
00360602
d6dbe2ef
fa95ca30
1950d87d
e9af0875
0367f8e1
facfda6a
09fb2cc9
1118d6fb
faed053f
ee41f659
e2260440
f0c4f953
0e58c088
0da0f295
092de8af
068e005c
2b22db7b
eca5fcce
ebf9d11b
ddc3dfe2
e13ddaf9
fd4df56d
f05f231e
d40920f0
e99610e5
0de1e57d
eeb1c630
13c10a13
1f85e944
fc1108ca
d8ad1edd
4495e9d1
46b31ffa
f003f584
1a03fa9c
f79111a8
2759e56e
0a9ddee5
fdb909f5
dbfeedc4
03f7ed5a
0bffab1a
d1ce0eea
fe38e656
22b4de31
1009fb6a
2794f2d2
dba0f615
cf62f48f
410a0a8f
e4f5fc03
082319a2
30f2df5b
df87f6af
e5fe289d
1b4602a7
e8b12d18
c42bf1d4
204a2119
ecbcdf0d
ebc04439
ff4a00ab
e1db45dc
e5a9e3ff
fd7fdc16
09e4006d
2c3df822
15ac1bb0
faa2f77b
e5a2e2cc
0ef6fbf8
0f0fe530
f123de74
30b4ed91
df2bf121
1753f4f8
e52af745
f30b0d00
0d070a85
34cd0ec0
ed90fae7
1734cbfe
42800b52
1232350d
f3fae800
e6c624fe
06b2e65c
339bfbda
e90d1311
e2f1f8c7
eaf60292
06482156
23434021
e267fd39
059bcae9
0c5ffc18
daa9d699
0258ed01
1db007cb
f65dcb90
068c14ea
13c41091
f9b4f1de
51e9fb52
fe32f84e
ff9fed72
0e7cc88c
31f8f79e
176cab2e
fedaf1a6
cb470ea6
3a200b13
e67711ce
1f1402ff
078724cd
2549f9da
eaec1053
dee1a465
ed8bff81
13a8f4f5
2417e8fc
ef5ee592
24902984
2afeb6b8
0b41030c
13361f6c
fb681314
c08fff36
15fde738
14d8f730
12790f36
e9fd101b
2e05e664
e1072eea
da1c196f
f6b80de8
eab80762
099818d4
fc1c2076
2469da9c
1f26cfb5
d776fcec
ff07b89b
315c0288
14d5b86f
deb1b885
df580e46
f5e12ff8
27a4c36b
182b223d
f069e4dc
d9d9eece
d2c9bb36
1dfa14b6
3bebfacb
ea28fece
f6d41dc8
0c6701b5
fa7211de
05b5fd1b
cccc1c59
dd6a172b
0a4510cd
278bcda8
faab08da
02d62136
ed89e839
037904d4
fc89fee9
fc0ed9e8
141a0ff3
0ad5eb35
f014e462
1865da44
f4f5f854
17781460
da9e0f31
eae71636
0e4410e5
0a51cfc1
02f048ab
ff541889
eb13f3b5
1b6620a5
04d2e82f
ffc9044a
10d5dbf6
e5cf02a7
00ca0116
051aec50
11edf5d4
221fe9d8
342f0654
fc660d05
f6833157
cad91965
202817a0
1d272e7e
fdf1e8e5
f7f1019c
06381fcd
fc68f90f
0a110d61
e87c0a52
fe960837
08b132d0
dd990cd4
dff91a0b
0fb9e2d5
1f0a1cb9
269416f4
0117d86f
f20520df
fc940c01
fae22e6e
b9e01583
32294806
194c0239
d686fdc7
216cdfec
dc3fd2bf
27dd0b9f
1475a779
b8051967
2d150a4a
f54df45c
ff3616c7
fc42f72b
ff86f0df
1765f4a8
22081a8f
e2e3f007
ef5ddcfd
eb8f1908
e8241792
1e200723
197cf2dd
13ecea46
f868d7dd
dde01793
c873ffea
1dec13ea
2bcb060d
fa622255
f58331ba
084fdb4d
3e510665
f5dedd2b
cbf7fab0
c2a0d1b0
0a14e318
166ffcb0
343af4d4
fed8ed14
f9d212d3
0c7df1b8
ed68e0cb
309dd210
07ff2ed5
2e1e6cfa
cc612bca
158b2a61
0fb704ba
dcf21266
1898f212
125528d2
dcfc452c
201626e2
098e108c
dedf4077
171108de
e8c8101b
e288db52
d770dbb4
e7c7f086
1775eac2
e8d81d8f
e2d4f535
2a973aeb
304301bb
f15309d0
05c91617
041e1e84
fbe0f3f0
270d2715
329ef006
378c04fa
c097e1ab
ff7d2e6c
1f09da59
d790e7a5
1f48ca0c
f5f0d906
df9cfa24
e98de64e
043f1698
db2b060b
15bd074f
e8e90065
f48e268a
4752c280
17c2f71d
f063fa01
f2d7f26a
003be465
e938085e
df2b07b5
186710df
187cf938
014f2dd9
c3952b81
e0980cf1
e6082517
e32be77e
242bcea4
384de350
e2c6cabd
d7ff1752
0478f05b
fd9e0110
171eb41b
eff8bc4e
04382260
34541387
fb9be9fe
b5b2e07e
0f06da70
0bc2c94b
18cc1871
e3f31937
1d7ce8e1
f1c01ad9
04a2e354
21bc0302
0ba6018d
04930da1
041b05bb
eef30560
eec1004e
0450d591
f0ee0213
fb761c30
08471160
1fdd1ab7
44332f80
f750f2d4
f45eeee7
e8330497
f8ac0c3a
146bc789
fa300c6c
006d2b68
e731dc16
2747c29f
f9763e2b
3a1432c0
eb581bbf
ea7b00ab
0fa3d15e
09fffa21
eb6a0050
dd09e97f
5cf5a4d6
34524331
0b4df105
1919fac8
01ace030
f626390a
f33208df
1ac3dfa1
05d72c87
04031246
e99df013
e2831fae
0a921ed6
4c1ff139
1fc3ee6f
4978d799
1f28cff5
015fef7c
f192e279
251a09f3
f08ed7f0
0719003a
bf92e82d
124dd47d
eaea00bf
de602811
bb70fc9a
ee8103a6
217e212b
266e2375
2c31da28
f61d23f4
1e4f0750
3915ed75
9c19e784
147c092a
03a92a31
3daf15ad
f4fbf7af
5a87e980
228dd3d0
691f1581
0febf59d
f4f40fb7
5cbb014e
ed3d0833
d8f31b78
0997e734
cd061c4a
e4180102
e23a0d87
0f43011e
045ddc54
03fe0838
d1a0f758
f6d12391
19ac1c09
f22ef876
27a60251
ed140237
1674fb75
c7f010c8
1f16fb74
2d02d4d9
1c8d11cf
2e26f876
ffa8ff72
db442099
0b120a29
17a201a6
f7f2c1f1
e9fb2bca
f2dbc6fb
ef0fe9b1
f77c1409
e96b1754
e1badbfb
0757f53c
03f10126
02a101d1
0bff324e
d90dd2d1
ed7ada7c
dd91f232
f837325e
04f9d40b
ef12bf8b
1d4de231
0d6c0ee5
19dff9fb
fc51df64
fc88e4ce
d0c0f121
dfa0161a
169013e1
f57a270c
2e90041a
05d726ff
2257008d
06eed0da
0a7df9ae
f656da4c
e36a1208
f3523125
0025363e
f84601ec
26baebb9
18b734c6
394943cd
eff10f11
dbbb196d
f67bd693
f930f66d
ebc4ca10
19b7ead9
e562f431
f339f8d3
edef07c3
fe7e00a0
03db0814
07d7deb2
ee7f4d57
04d4f776
ee4afc10
fff1f01c
f544126e
f17ff8a0
d1dc0712
b58ee0b2
1d073bfd
ee66ce56
0b22f1e5
f394d2ec
26d3e420
d7dfcb07
4ce4eebe
e1b7f487
09b9cd08
ec6af5c5
d29b0784
f7912653
22892370
29570e37
199d178d
1e2645a7
0de9ca77
1319d432
04c2286a
dea01e47
f2fde30f
f89ef500
1762158b
d19ff0c5
124dedc3
ea18348c
eaf12658
fe08f6d0
0a25d16d
0e6d076b
f1a81610
bfefce65
073bed2e
f496ebf3
e437f681
edebe78d
bfebc25f
0561e3e4
d7fcee22
06d5e240
f850d92d
0925209f
e72c0f2a
2c13f10f
28aefd18
d6dae981
cf18c682
048a0a65
e964f58a
dfef19bd
097f1104
033ce9cc
f34641b8
bfecdb21
376b3864
f8920777
f21333db
0cac0456
fe531811
cd3f1335
18e9fcfa
bd7b07f5
f05efe66
0b1a1555
08cc0361
03da0958
08d09b39
f9c015a1
3d83f268
e976d114
0d140de2
00d2eb5d
dfe0d9c3
2d633720
14d8bbde
0345d44b
fb8e25fb
bce81864
ff5ecb9b
101f2069
fdff1500
fc8c0e69
29bb330e
1c394ca1
03571193
33c41b7f
df261b51
2622fc35
003606c1
cd39e0dc
17d43405
e1e41fac
e97b0866
e853f710
10bcfe14
20ade04a
db94f27a
e8eb12b6
06361d22
f8984d16
1612e0fa
f114dafa
ee2ae7cc
ea9cf434
13c7fcbe
006c0739
132609fe
e13ad6ba
e768de1f
175c03c1
096b0aba
d9bfee0c
dfec14a7
e4b711b6
fc4c173c
3b290cdc
063fe271
f4d23bc6
ee8e16ff
d8b0cc2a
07f20d9c
1ede27c4
2f363035
ee1ace3b
0ad70b56
d39af6d2
1071df76
0ed9ef6b
f889f284
0aa0eb4e
69e0c951
e77404a7
40f2191d
e2e8c375
28793976
eb0e017f
43e48b0a
f922e82d
e2bddec1
13dbf884
e30b01ab
030d1c07
1bd80c9e
f2f22169
0b5f3102
e5e6286e
34dcc953
180feee1
2b2aec16
eafc12c3
aca0c101
2aa21413
fa670c1c
03f4066d
eb9ced35
ce22f934
1666e9cb
f47ce9dd
0e94fe4b
fd4df4a8
ec5bfb97
d5e60f69
38291f16
f6f2f758
e61b077d
0ab81cae
de573492
04dadb6b
2407f738
02130372
24f80c2d
1b72fa6b
ee28eceb
e5ac24f4
153dfcd5
e1f7001a
d89d2ad0
3d3bfaa9
13461ebf
1ad5d97d
0ca1ebe5
1ea30e89
e6a41d23
d6d7db26
217ee7b0
2cb805ec
d662b879
ec86e207
0fecfdcd
01bfea3c
fdb0ed11
11a2e005
ebabe366
2ac6c8e5
fc743911
2d251d56
10e507cd
d9300145
e415c6e3
2260de6c
f76ffbcc
f45f17c9
e28eeab8
f85ffc0a
00520aec
f33e245a
fd2ce20c
3101329e
22bbe7ad
22abc76e
58ffe96c
edbd2473
fa16da77
022ff730
2114e00e
d7cb3bec
e1ad3376
1551f98c
01a231d1
d719a2e2
d7f321c8
f832066b
33a50f59
0a090c49
d8570f53
0fcfbc77
14c9d0e5
20a7cd68
d98ded75
fe3e0535
3e69275a
35b51870
e6fec811
cf8c2f07
f168de90
0089db2f
e7640986
ef0f043f
307b1885
10f1ebdb
28b7cd18
0b21ee87
e8feec68
ec4503de
ccd4f625
0f48fceb
29621c3e
f3d4f584
fb78d893
fbe0f325
19bf0bce
20e80a65
e8b90a91
fe19c6e9
32da1a06
073ef1fa
08ebc812
06c70009
0195dcf3
3081a2fd
10d6eb10
042603f4
fa5ce93f
0501c813
f3b6f299
1a7afacc
0537f748
1353091d
edfd0f0a
fabc005d
da7bea0c
032d1de9
d496fc83
02be0ef4
d92cf583
f4760a9b
27b6318a
03ade68c
cab5f101
f8c8c240
f5313d41
37f5f6d4
fc2c0c46
1487e7b9
31fb041b
024eefc8
0e14fe75
0a63f859
f36b10b3
fe88e240
cdba0d5d
f9b5c849
3aaf296c
fc2ec896
d65ee3e7
19cee631
cf81ed53
f8e3f760
f3991226
e76037ad
fa07e2d2
0c09fa02
f8acea76
d1f2f9ae
e5ffda6b
f2c2db35
1d1305fd
05cf15a1
2034043c
2698d4bb
0be729b8
e8473004
081eeca8
17f9f3f8
2366c21c
af16f7c6
0ee70607
11dcebfa
fed1f6d8
bd19e578
fbe0dbe9
64820ab9
faf7086d
cd660b9a
ede3c5f9
e0953b01
c19acef9
3dd9f05b
04b81093
1ab7e318
0ca831a2
1388e468
03c62b22
10062ee0
27490fe8
173a14dd
f2bce541
1fe80a69
21d1ee6a
30c90063
18b2e7bd
23403172
d92ce3b3
13f91f6e
face1dee
dba12f89
0d5cfe30
e943dd64
00a3cebe
d6380ea4
1646b4d1
f8b32362
ff951092
ec8fed59
dd730c36
df7cd9f4
30b10b0a
f56f2032
fef017e5
f7373e26
192ee361
f0520a0a
f353f3f5
fe380c65
024b218c
1779f944
9a06f2c1
f2e804c7
f5fa3a38
e86a0f4e
fe54025f
dc8fdeaa
e6181868
eb9bdc97
ffc8142b
2279d760
4ea81681
2b0afd2b
0f882847
f3cae21f
ede62e1a
18c4027a
de81c115
20b9e8f7
0a71ed91
25b4cbd2
08bfd242
0cfa1e2d
ffbc2f95
025ed779
dd622016
1cede05e
f928f3e6
04be2a6a
08afd2b3
ef5609ac
2eb2d576
a09d2300
eadff709
101dde7f
fb7f07c9
14c9f98c
f51b23f4
12e711ea
1aaef21e
f86f3028
62a823d8
fad505d4
0492e280
d3c114a1
efddcedf
f99ddd34
e78b0051
1e651841
11a6e951
00fb18e5
c6cbeba9
ea5a1fb5
f0d0ef7a
fc903ff4
ee2ff261
c50ffa20
fb65007e
197eeac7
fdaee08b
3513d7f2
21b13afe
dc31eb48
239514de
0775004c
11301a75
e8f311a5
eac70361
0061c2d1
31e4f917
ede6f291
1b41e461
ea83063d
406bfa5a
e220c2db
1ac8e556
d41be0f7
f02810af
06b1fe99
05731e9a
e6f22404
20b715e8
d65dede9
0958ce5c
40a534f0
f7cff8e9
0b3afcc8
c7a100fa
cb2ce74a
f9fa04bb
e650023b
f4540f83
e6610557
e155dc64
17080a72
21d8e3e8
4d470a6a
27ebfd04
df370962
fe8fddee
184511e6
2d6ee11d
1c84ec3a
fc682b0f
e63d0c36
48cffdf4
ff7a168b
fcef3dc1
4169cca5
e4d9caf8
1b882857
ec9f0c9f
0870f24b
edfe1a72
ef4e091b
e0191e8f
f0291198
178ae431
60a5fbd9
e79c0dc0
f814cfab
08c51266
ddabf6b6
fd290c2d
cb060cda
fd920d15
0e07f196
3518cc2d
163adae7
f97ce744
f846da6c
2a65f8c7
1b334d03
d9c0e66b
18041427
181ba2bf
ff7bf189
fa0cf96e
1ae0fc47
f852e9b3
14921359
2483f72b
1370e126
386bfb61
f09b39c0
f387bf21
c94fd440
f8a84fc5
e2640383
d779e8d4
dba21064
21d73557
f097ce71
1d4a361e
f464037c
f8f7e749
e60aeb72
df651c6a
ce200b24
26e5fbb3
d3eb0ec4
054101a1
deeed6e3
2b66e73e
d98ce63b
c4102980
fc970cc9
f29c18b7
32333a04
ff9ed5d3
9e83f21b
24faee09
2395f310
04ff06d3
e0d3f050
ff2cc80e
eda11648
591fb773
ddd9d5dc
c0143fe0
314c0a29
2eadefcd
0c71dc21
08d2fcad
ec61f76e
fb5901ab
dfd1fa56
f45fed9f
17410d95
1275dc93
0c4c0873
fcd703c2
12b0e488
2310043b
07aa2806
0464e33d
d8dbd472
ec8f181a
f60fe80a
1a4a10b6
5846f670
f6b029b8
bc6604fa
0bb1c9d4
f3cae384
29f219a8
e144ea84
d3dc1718
1283b50f
1e8fdf6a
f5ece1aa
10dcfb09
e0a0f83e
1406c5ec
08004510
1dd9fed7
0d0bf02a
1bf8050b
bce1273c
db7dea88
f8f5e392
d5492f01
24f2099c
faeb170a
1273f2ab
db24e6b6
00c10257
fd72e101
25631dfe
2de9061d
ca71fe63
26e01253
f639d1bc
ff47f08a
fbb0da5e
f7bfd388
1751e5ff
cd6924eb
01b4d393
e5b1fe0a
ec991c22
eef018da
eb0ec0fb
fc8d0ad0
2d210ad2
2c9eb993
0da3f4f0
0fe71c39
e239f5ab
f22d0771
ee94e769
4220fa80
f553c845
1c9c026d
d35cde60
2949fed6
d6b20736
44a00d1b
fff9f552
f132fcb5
f7d2fb09
e56fd01c
cc470e5b
107400ed
fa003a92
0efb1a06
e47f19a9
e92a02e0
0fa82041
fea5060f
db3ef3f1
070cc365
06d8ee8c
156e0f1c
34d0dd40
14811019
f0ef1419
201a02ac
e4e21795
ef842300
0b62df2a
1e55064d
227a456c
063bf3e2
2a8fdc5e
163112aa
0d27d6f2
085da0be
dc7f22b2
2ae3fd06
01aa229b
f21beb2a
f19d15e4
0c53e046
e5e8e577
c7a9e4c7
2122d7fd
13d5cec4
0efe0da3
13cdd4f5
f1e83531
012608f2
9b452ae0
1144d3e0
c596d0bb
19e2c040
f3bd2470
fda7f846
e0780d91
e19c04a3
cc873287
05c5f8fb
0033d5b3
eeac01de
e5f9fd2c
fe601991
f89f9a93
1bafeb9c
f8ba0b39
524d23b1
08b4eb19
f7b4199c
1820e5e3
13112b27
e56d1a3e
efc03989
1226f984
008120df
16a5fe38
f830e5d3
c615e230
d0d32dc1
03c60549
3a232002
f72a1935
365cfc54
27641979
d1a80d4a
119ddf07
1c3c02d3
d3fc0d3a
f9a8ecbc
23251acf
2b96cce4
f01cec03
becbf145
06a3e849
d848f8cb
eedefaa5
097f343e
00cffb51
f7cff974
0dd2fa2e
eddb0b3c
e5c1e36e
cfc808b9
13530359
e449df41
daafe1c2
f48c04eb
486e11e4
f62a1c64
132ad6bf
277bf2ee
ec4abf2c
fbc0f900
e0d5dc26
add9f43f
23a5dec0
14fa1f3e
c01bdd74
0ac00e36
df8028cd
102ff96c
332dff71
19d3d267
104d1af2
08b40667
19672c1b
0d4b033d
f26c1cef
ffdb29c3
1fa3f90c
2013f6c8
19973594
19e72e8d
07f4f097
21370395
0aa234ac
3977e5ed
df77d058
4086ec53
f184cfce
bb305780
e9b9fa52
dcef0f38
087210ff
32720b3d
dadcf5ef
ff081d92
26adf43d
2e9ffa3b
fe641958
f743f81a
1ac51613
decee1a3
333c1e23
fde72157
481721c2
fabe1254
f569c946
f0fd24c2
ce44da1d
0239f717
08292b28
2b5b5059
2c44df32
eaf30078
0d60f974
fae0f58d
f209eb87
b662df2b
1e161a2f
15d9eb05
220ffb0b
24240257
028e0e6c
f84d0e67
e65af5ce
f0a6fdb4
2b233c64
f7170205
ce26e869
fc62f4ac
d88bae03
fcc0ee7a
de893343
1fa00f2d
e26c3b72
f61604ca
1b9523f1
d09627e8
d2eee856
ffd7182f
103bd851
25f3ecc5
21a70a63
0aeff097
ee43dc89
2cde132a
d0adbdd7
f628de83
e356de2b
fb5dce62
da75f93f
d31a0d17
f7dde26e
e40a1ccd
353aebf7
fddf0061
0760fb4d
053f0041
2781f42a
24e2f80a
10ee0b2e
30f0ec59
d7d908c7
17a3d84c
eebdf63b
020616c1
be82eb05
415ffab4
fa39237d
cbf8c4ee
1b1701da
0d91e84d
5831e4f7
e0a4c3d1
ed4e01db
1919e610
16edce56
1d18146d
043bff27
ec05ffa1
2151313a
fd7ee16f
00020268
f161fdb1
f302e049
28721c50
131cb3fe
d5531ed6
f4d807a4
01f3e9d1
da24207c
0366f949
0bd9d8f1
05eaef1e
18632025
1b1400f8
e4aeec31
0c5dde90
2256d9aa
1d93ef1f
0393e96d
de9d00bb
03b7f9d3
d090fc62
cd9415d4
f0b5e28c
ef67258f
ece913c5
dc5119ce
3553da21
23d10593
