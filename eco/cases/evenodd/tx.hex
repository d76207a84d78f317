0c63aca9
ed16c10c
d7c2cf5c
1a321ad6
e2b7e5bb
055dfc82
0710244c
091bf1c6
f09eb95c
f20e14f6
16770af0
f79bd8e2
0bd9ebb9
1624f0db
31f12169
d119fc8e
0ad6e1e7
1efefd37
126b1ecc
009cc622
08ecfe77
eeab07d7
f531d5d7
fe28eb21
f89ddc50
0c6f0eff
e582fd20
1709dec1
31aced55
f02901c4
d6a2f7cd
0bf11c71
04c9515c
141be760
1ab92b9b
22d2f3f5
d6e02b36
4075f630
cfedda9a
f69d0568
0367fe87
f9e0f897
d510d113
f088d96f
eef64233
1f74cd68
ca0c1d93
e5b1eb59
f47edcd7
1845ec2a
edf7f1c3
02c11a51
1ab9f767
208f1212
d08616a0
2fe5fc5e
dd832f8c
e316e0d4
c47a183c
f90ff555
dc5e04cf
ff84e85b
1b25fa5f
382ef37a
b039fb0f
fd14e79b
faf5f62a
1729c350
ff492cd9
f9ae038a
b125bf14
2b2bf337
14d213f3
1153e49c
1116ef4f
f35c1903
fd7be042
1c57d027
32751b99
211c28c6
209ee576
f252ed4b
2bde11d2
12d607a5
082df341
db17f3f3
223b1b00
077ffdf0
2dd9035f
1bba202d
ed4a0e97
11582cbd
215d4edf
26562343
b62ff831
cf7447c3
e58323b4
081f19a1
228d300f
f268eb7c
262bf827
24bf173f
fa1f05bc
1904fad3
05170743
f8bdf6d2
f6dfe8bf
ea20cf0c
149cede5
026d2416
f362009a
00ec0c27
e381fbac
2f6b097d
ece20333
23bb20d8
fbf9233f
20cc0bd0
27c60761
29cb21f0
0ffd2c77
e7422ac6
0fd72cf0
0d3201c2
f3e9cd54
034c31ad
00132a40
15f1bf42
cbdf1310
65fde671
0623f8ab
04302336
d671f255
f19c24d3
3f0de504
f083136f
f44d152e
f914dd8e
f46434f1
d3b63267
e2c80917
003a1424
c231fc2c
d8262a52
1deff0f5
ed6f3ab2
1fc63f73
f23ecf9a
cd07072d
fd0e00a6
e98ddee5
2743f902
093d13ca
1cacfd54
c142f2ac
d035048d
e1ace5f3
1689f829
f4c6fdc2
3e43145b
08593f10
f4f60aba
d9e4eb38
14b8e758
1a7acf42
d2c0f29d
f09af01b
f44feab6
ccd4bc10
e273cfe2
03410069
f8a811f3
fe44e5e5
cecafa43
032c14df
f5031005
e219fa18
fcd8f2f2
019f01bc
0806d2ae
f32f1f95
ca4822ec
0625f745
e24ee6dd
e27be420
fe89f2ef
12df0348
e3b20bc9
3735f269
1cf23151
d66718ab
ce8e1261
055d1b59
e021f9a1
3044265e
fb381932
1108041c
045df673
f41409fb
2cadaf4c
eead051b
e667baab
17c5deaa
e4c012a1
362b08d9
039b0265
13151c85
2e76ffc5
11b7078e
ecdff3a0
dfb4041c
e6e72bf7
f852e990
f3a640c9
19fe277a
257fe271
03c1ffd0
14e5f76c
f21cd964
62c80755
1cb60079
e302049b
28f5d7a9
28bef933
18b5dfc5
1a2017bd
e2a9177b
21f9daf9
019217f4
03a1fe05
1766034a
f91fe921
08d9ee64
0e050e0c
fa285bd1
189b0433
e856f015
eb1539cd
e36a1481
ea16f1a9
da95d695
11c0e895
fd470914
e44810fd
d58e31fe
f6bdd3b7
0dad3112
237fd09a
1be90147
01a9ec83
0cbf2684
308d0872
ec302347
108e044b
12850622
daa1dc9f
1dc9dfdd
017efbb8
fa38dfdb
beb8127b
24d03abe
c9041449
f537054e
ffeb0110
17272d88
05d2c2ff
1c461920
044fec2c
1b7bec30
13d5faaf
f2c003d1
f37ed430
12cb1ed2
f64b1292
d4b7f80c
e5b539cd
c2cdd7b5
2668f352
1b58f8dc
38ecea61
27144cdf
18d1b5cc
ef88ef47
eee5e1e5
1d2a0bd9
00671f47
f9f1de71
03200223
0b20d417
e56d087c
d044fa3d
e78be360
fdbb1063
fae6683a
db85252e
1198ee6d
00073bd4
e279de05
eefe08c2
d775160c
dfceee7f
fe3fdac7
0e930128
f38fe2af
fe550ebe
d16521d9
f1671b06
de9e0414
e8c9f088
311ef667
11563880
0d80177e
df130eda
204b3ee1
ff2d1304
c9d8f89f
1c4f3bff
fc35447e
e86af556
08a0f7a0
15ecf147
22ceea13
39f2da01
305a1d1c
26d356d2
2fbae0e3
d9d70c65
0d82ce58
d5614a4a
f53e26f0
1bbdf0f9
f7891e38
ea922cc7
cf2af596
ad1f2441
03de2051
1dc61032
ff4b03d4
10aaefbd
f3f41c26
2a4f2369
fae5faaf
f7871b6f
fdceee08
0b730ec5
04c123df
ec09f07e
fb0ff867
dcdcf1e2
1d2d04c3
0db0d50b
180c15e9
f61b1892
027cefa7
cb97e651
e70d600e
ff17f19e
1ae60971
e76e3025
fb6e659c
0aff03a4
f103e4a1
e3fff5de
313ebc63
f59b0f9d
1a3ff304
f796f8e8
dde9bb6a
1263edf3
e20f196c
2ae0bb91
fe15f8f7
cb2708a4
1662f0b3
0d73ed83
e587fc5a
deec05b8
2a633c1a
30afbc1b
f175060e
f4151eeb
ef9d0fc4
e742eab6
cae0bc62
32cee5d9
3853e812
0101d5d9
339ae745
cd230d0c
d721c051
f090f0ad
f0e52f19
29b518bd
e7a4ef2a
059004a7
f31e067a
17742335
eabb057f
2055ca65
0471d97b
cfccfd2f
de23f546
ec41df95
0e4fd747
3181c660
d39a06d4
048410d4
1df0fd50
0fb9ce5a
0bc8e116
2e25f0e1
0379b8a8
ef05fc7f
100e11d7
fd53e12d
031a0903
d6961a23
febaf7bd
e0b2f4bd
f7a8d380
c067f1c3
291cd98d
ef12e315
081e0254
0a87e9df
ede7d1ca
2ef7f912
e61de52c
13d50434
faa1040b
c69be6b3
43dbfe68
29470ef4
dda6c4c9
fde5f4b5
0ccaf85e
d2dafd6f
001826c9
f247fe1d
000b0366
06cc0655
2682e034
27c3197e
1addf19b
2020cb49
0514f12b
03b3fc7c
ffdd185b
198b2162
1f2ee8ef
db49e6e2
fd45ecb4
ebce02c3
379ef52d
c69dfc4a
1bf5cb27
1844edd6
e1691a4a
eba4e23c
ec0402a8
fee2116a
18793160
e8bedb8a
1e67edef
f0240749
f28e09d1
de650356
e9b21201
0cb5eb05
0099f7b9
fbb31331
07553ad4
27b8f924
e94328a8
e38c095b
fad2eb80
3dbe2063
2a2af7de
de34e618
24ff1514
430b27ff
24b2e2a4
355adf30
f198333b
4cb8229b
d5f3f8b9
1925ecca
fda802ca
21e503f0
e42be83f
04712ab4
f0e30742
f5ded754
0ab5fb86
13cc0585
de92e516
c20a1102
d16700f5
1a24006f
0c30f9bb
f1af0da4
d83cf309
f06dea8e
23010f5c
19531c2e
0226ff40
1384ef0f
e2bf0338
14cd15a3
fcb911fa
d767ef2e
fd1b03cc
cdbd0f04
1c350540
042aece0
07e2fee2
23ddf34f
d20a1114
0cc5b812
43a60870
23e13180
f739f7b5
01decdcc
d81af41c
2c001a56
fbb03ed0
14aad81a
05f7fc56
d882e861
fd3d2252
4971eeb9
1364d7e1
2b69ea96
070d0b2e
0ba60f3f
f43bc255
e68035ba
e9741db9
ea011ff1
2b8a02f4
eea32ba9
29d7e1b1
0e030250
152dd6d3
f3270e13
05d10481
2d0acefc
22180a5f
36b0c2c7
0b1efaf5
ef73ed5d
11fbe2e3
f67a3de4
20631a13
d84bf76c
0d7ef002
bf45e64e
02360512
e4b0d183
ccdad0df
f453c7be
ea2f273a
58910dd6
f734f60e
13070b21
e7970120
02230500
18cbcb33
04562d25
ff0ed1a9
0aa2e208
1d122d06
309ef9db
e38b0620
0bfb087c
e3ac0137
045cd594
2b16fb5d
da51f2d2
1843da64
2e0a0a6e
ed79d225
eac71c55
0ff33ef7
19bbf2f8
e881d87a
0f4ee4d9
11ccf2b8
ef375052
c7a3ef3b
f14e129a
03530abc
1596daf8
e0332a8c
0ce82cbd
21150647
b6d9ca32
3740e3c0
041dc7da
f100ea53
fd2f0890
dc722be6
1ff70056
2c870c64
44a70343
0ab5e68b
14ac1491
f1e80ea7
ee003e01
f6fdf635
0da9dd0d
e4fbe086
fa00f4fa
f173ff33
27303236
2e8cf122
db8ef1bc
f76916d7
3093bca1
0a5cf1c8
04ed1870
2ceb0bec
4ccee2b9
1316f4af
df4c1efa
2b5e0894
aed10782
ff8ba05d
d73efff2
197008d2
fb99f0a8
fa66f4d6
fb81f8b6
1ef2d7fe
dbbf3317
c4b1fcd0
46ff18f7
e6c2216e
db56b12c
e19cd5bc
ceeb04f2
e23cf412
1ca3da14
4a292820
ebffddd3
36ee046d
ff6aea8b
27c1f04f
1c65d445
2363fc0c
f9edcb83
f7da501b
323627a8
0f04ebdf
0fddc671
e4e8fa83
f4c81565
f4d8dec5
1e2e3dc6
fe6b2ea8
c4072153
27440c37
cda9130b
2dc6008e
19c0ffd8
fb77e6ee
ff64e998
06010793
f63eea19
b86deeeb
10d7e72b
f13e29a4
f2be4b84
16f73a9a
e3b8f213
2647ed18
083e11a3
1b12e885
253f2f71
0b3ff1ea
fb5fd8ee
f24910c4
eaeff036
e1e8f5e3
f6c8109f
e7d5ddb8
ef4eb75b
ec0ddef9
0e830e70
14f5e366
019721c3
e268420b
177dfb86
1a1f0a12
487738a0
3de5f3dc
1262447f
fff40507
0df2fe5b
040c0f04
4385d452
1252d80e
4a69de3f
f5a50e72
ebaf04bf
d358fabe
fa271160
1d99f4ea
d720f078
f7c0017d
1e8a1547
e0571050
07c12bfc
d7b4e9c3
12e9d4b3
f53711a0
07962a01
fde5e732
fc291c18
deecc997
e4d003f3
efd7e8b4
16ad07f3
fb9f04ac
d59d3214
e9db0317
d69ef65e
036df28f
122de579
01362cfe
fccb0228
f2ec4de7
0ebf214c
fba344ad
b9620300
0dab002f
fcdfdba5
fd8efe94
fcb40ea9
d29b01dc
30a7d36a
cae21177
f754cdc4
06fc101f
1918ffa7
04722796
f463e715
0849f067
2428159e
52cd1664
0d76f99b
ff11f046
1b33f4dd
d8451b7c
086cd2ea
164a1d62
ef0ad547
0bbcd16b
f8c5b6fd
01e626b9
0652dbce
1e7e0c47
207dc2ba
cacadbde
0ac10961
f048c639
0db5e92f
d386160c
2b16098f
22b9d5e4
f8a4fee8
e237d956
da1b232c
f15410df
e9ce180f
f089f5fe
2be50c7b
ebba2661
d58e45ac
ff310a06
f395fb52
1804364a
218133cc
f593e2cc
f824190c
e07ed765
f05b397f
3e210f90
ef2aee73
1bd30d2d
156503cb
f60cb297
0783141c
ec3e0c74
ee430887
f26511d5
3e6a200f
1a9ff0e1
32fbe19f
0904050d
449c1347
ed102a91
0114f39a
f977166e
16390e69
1711ef98
e9e71b30
01ca325a
feb8e2a9
f25ae36d
ea00f7c2
38c6f019
019ffbbb
eb55e88b
f30dfa7a
1d55eab8
184ced14
df95f9a7
25e2fe33
ffbbf07a
e958deca
d392b6f2
20be0ff4
eefdff9e
2a4dfdb2
f74c2732
fedadde0
c20f0176
426f0a9d
fb41f077
0698cfed
390ff350
0a46df76
f9a24301
331be25f
f5400e57
224c1891
d8af19d3
300d0ba0
3dd50e23
16cefcba
10493216
ee8c2d74
02b6f683
f977e97f
1e90f605
0cd7f375
fd9fd3bd
eeaa36a2
db19f601
fc62d0df
31b0e366
0923ecd9
ee7bd7d7
28261f99
0d09ea9f
ffa3175c
f7bdf0fb
277c0bc6
1f15343e
1df6fdab
c7a6e263
04b5b915
d304c50c
d9e10948
0878f8c6
feeaea3e
b72d3556
1df8e3ef
0c893abd
fe1a304c
14b42f19
26070cfd
2f3be487
f98bd0b1
fa855caa
e6ef27ed
ed4f15d2
1ebd0cb1
fbc91d50
0b4c1289
1a06e492
0a9207fb
ef50ee89
e76f0d6c
e54821ee
18eb1576
3d32dc82
29130a2a
1b8fef3c
045e197a
1c4a0841
d7bf0a02
fa5516a4
33e9eb1c
eb78d8fe
20bffa21
bf51dbdf
01502dcc
1522db96
ec13f205
0b45d051
288c20f5
e8bf37d9
dd1c0e55
2254ff91
d585e35f
d0f8dbe5
2b97e6e0
cdcb0b02
fcefce15
01b5ec52
2a10f61d
11b13590
f3cdf0cf
f23ce294
d9660c2e
dd5b0a43
dccbe88d
fc5a38b0
e5b109c8
32b22d48
f0c9e237
f997d5d6
eadd1474
fb981332
c2a105c1
b77c2b69
03dfc3f5
fceceb77
01720697
f14c3d66
ea2f298f
f1aedc49
fa31bbbe
032d1409
0f7ee821
caf112af
e6303741
e7ea2748
e8ef3184
d9a7004f
031535b4
fdf5e8e0
f47ddd90
c29a3ff1
06910c70
046bf375
e1be12fa
19662cb2
0e4cfdad
dcd91c07
ff76fcb7
1a021d7a
0a8c04fe
0fb5d61e
ebc332f7
f96b3f70
fba1db5d
1bc704f1
f23b0497
3982d8b3
1690103f
1241e973
c86fbb8b
e62922e8
1513f508
ee31ea18
f5300aea
c199eda1
02524a69
149a0161
04cc3128
f80afd73
eb3029c5
0f390c3b
12d23591
26f7f883
00c21b82
e96b1ebf
f2a7f022
f30405b9
0b00f2a6
e4683188
b4a64b8f
cfddfbd4
1ae6ecfc
09962773
fd520c1a
dea40d69
2316d22a
2e281714
2c74b986
308ed92a
27321188
cddfe403
e73534b5
1e70d00d
decfe7fe
f1ade362
0d9fc9c1
2ff6c075
f3830214
e493fb54
fce0fbc1
0760519e
175c06b4
43360195
d7c7e474
bbf43811
16aee393
009e10cf
f889dae0
240a20e0
109e1893
fd1c153e
fe93114d
17fbf827
f4c8f184
307ef710
bae5f4cc
ff472117
dd7dcbed
bfdcdea0
401e0c67
03562cfb
07e101d5
e982f3f8
f6d70e9c
0ad11bb7
c63f07a3
c71bbcc7
dd0307ca
d7dffaa5
f0491d67
f420095f
eaf506b9
034a134f
017802a2
30c4d6aa
23f4eb77
1b7edcd7
d75a0b9d
0b2c090b
1ce2fdcb
25322453
03d0ffac
16f11a3d
07330d87
0cef1440
5734f760
154de55f
de1a0aec
f996e487
d634c726
e8491e90
4984f112
dd2337b1
e91e07fb
1d643a30
0fbaf07e
edc0cf59
f8e60520
32ab1828
0d081d0e
5550ee90
e7c14d32
efe7fe3e
e4a41f2f
fb2af563
ff35dc16
4fa52e80
032bc575
131715ef
fb8b0857
d44be3d7
323d0fd9
fdaedff1
ef79ce61
273c1396
d3b4f713
0186fbf8
ee49da2b
22ca03b0
f06ad4c9
eb23e42c
cb60ec77
208fffee
ee7afc84
d2d8fbaa
067edcb0
b672cb5d
085d0036
2e8cd827
0347b07b
0f1f2443
09dbd404
193f19bb
e73913ef
1087e86b
febaea72
fadd00a0
400a2bce
55cd34c5
e15cf292
1323e924
f298d144
c790338a
0abc2074
e92e1ab7
253616e1
0ad0e207
2c5a0223
f0c0f16a
c0030817
d8e6fb9c
00870717
0e97e3fd
fb62fa8f
22bbd717
e32aeb2b
edc30401
0827e5eb
f43a089a
34b2c748
dba4eee8
09cb1b76
382bf0fd
1a03d55f
fc2ef7cb
109d0b9a
01170941
dc7fedf1
190bf87d
e563e1e4
05b8ef95
f8460f78
23c60f84
039c27a2
08a31ce8
d1f5de75
0ce4f948
ee260d34
1fe80019
f5892317
dfe4f145
357a1553
034dfe72
e097227d
2ca2f235
27cde7dd
df7f04aa
00414afd
f84726b7
2ae411e1
e873013a
e245e607
13b6f5c2
e6e33340
108c1fe6
f92acb43
ea581e3e
21140eb4
0644be66
f5d71c69
19d8e871
2e8819b5
e979f136
c3daf577
1922f03a
33f5dbeb
ffd00dca
053d21f5
f961e4f0
ea7df52c
d070e1f1
1871cbdc
3466f03e
fb351b1a
0dbae0ff
05c4f033
f6af0040
4fdcb009
0963ea70
0864e20c
3d784ddf
f6e6dee0
ef0f1599
e4d6f820
08b605a6
284824e9
255908a3
e9c6ea9f
ff4bb09c
f8b82794
b7ab1ce1
28f607f0
1435f0c7
e704211c
11f7044f
0ed81da6
00e331d2
fe750e00
edd825c3
e54107a2
dc49db2f
0cb0ffbb
2d7439f5
1cd3ff18
10dcfad6
1088e7d6
f594d4ab
c538eb40
1cbedcb2
25a549b0
dbcffdc4
18db0639
1d5df3b0
f27df599
1562f968
2aa5e029
da89d2c8
df7ef381
0a1e1986
0254fe20
04e507ad
0158150e
d266f13e
0685f9fa
c21e08a7
0492f559
011d0a30
036af014
e5a0ff44
2608e771
06324139
29e9335c
f21c22d0
28e4f9cf
dcc70616
f00f0f97
ea832209
08c7eb19
15182657
e238084b
17572e68
28ed4beb
16900c25
1724ed6e
0b36c9d6
e9f504ba
eb6cf06f
b5c81c20
2b841616
13e0e6a8
c40d19d5
097115bf
0c7d1bb1
1e59dd28
eeb1bda0
2126ebec
03dff3ff
f16a2938
ff901bee
b8a63327
11e7df55
edb91973
4476f627
05f607a4
0306dfd7
ff4cec81
04d00516
23cce4ad
10c7f2e9
1c40f28e
ef5bbf1d
f580e0a9
0892f933
051df7f4
daf409d3
ff6eff6a
c9c1d6b3
1bb1d2b9
21d9c323
1aaaee3c
266f121d
0c682e5c
0f1cde4e
01820130
164c1dee
e5e0e32f
281f2913
1611d133
c4a70a52
27edd6d4
13ebe916
e9311167
188ef752
d69cdc39
f140d862
fc7def3f
f5bd0d5d
1f30f6a4
eb6ade5e
f5010d67
362f3a92
e1b61fbd
2e0b0d72
091cf744
f811d185
1735e4fb
f582f18c
dd90bc52
fd9fc83e
f457f13a
2899fff8
1137f201
16034403
ec2ecea1
e830fe0d
0fc11ba6
e10ffe88
1036f366
19e4f901
0dc21b56
ebd42079
4823feb4
1f850e84
f4b821b3
15ea624c
3548fa27
170ce200
1aaaf3c4
1b820c89
2a9ffc1a
fcb11bb1
1cd8202c
ef40e798
fba516b0
f677ed35
f3c5fedc
fe48e517
dfa3f8c0
2da9088b
0d23240e
e7deda5a
f88205d8
f5bbca88
fb61c171
166928be
2b200e1d
14011e04
d3b8ec3f
0b4608fe
dcf11b9c
19a51b5f
0b23e768
f83bfe74
08c80aba
cf5703e2
e77f0783
1f060e7a
15b93695
ec991a6b
f47cfe97
f15cfab4
e60eea6e
e3d0eeac
1c81cf35
1206573e
44662cdf
0c4f1e4f
02ccfe0b
ade2d2ad
e2cdc06d
0828dabe
3217211e
2515cd72
b7ccfacd
ffdee7cf
eece2a57
f85ef88e
3d27e58d
32b3c1f9
f46df5e8
449bf5ee
0f921c46
e136ebec
3f90242d
d0971010
1fdd0ab4
ff43df7a
ea8909cf
25e23eda
f652e96d
f37ffd38
eacf1bf9
fcde14fa
4e291186
e0b2decb
28eef5ff
034fd429
ee5e0c1a
d4ccde43
e0d44637
e9150838
0ab634f0
1cc52043
d218f6c6
ea17ef8c
03af04d8
1cdad315
192b1877
0f9415a8
ef78416c
f8c903b0
0d2e28c9
f2611046
3f77eab7
dd5e0607
05db0dca
eb68dc68
05d42438
1098fc7e
0f37f859
4b122dac
15c9f4c2
0f2a2179
eb691964
25041a56
14f5b6a6
c07f05ef
29a1f184
1ea900a8
0bb10419
02300da5
f8281090
cf08ec0c
f85f178f
fe14179a
2fdef31e
ec9c279f
154ff86e
04e4f0bb
edbb1231
125aea62
1e89f0d1
d3a943c9
f230036d
0195cce3
28b2eec4
1c5f0661
07b2f7ae
1e69ee8e
ee4019ae
fc721720
250b04aa
0cc3ce7a
440d2e96
0864ed33
eb763d9b
cc82cb62
ebf30d18
ea5ff0da
02dbea2f
31ac23c6
deb5d4b7
57720c89
3c46d39e
e04f2c9f
de3406ab
1700e469
1c2dfac3
15bad589
39bfe93f
fdda0966
f6622e27
0c4e0e07
1c100631
f58e2d2f
091bfd4d
0ba40238
187ad8f4
4089ed92
01cedcb1
21b7c92c
e7efe057
d020dad9
d78ee61f
e01ce051
0300d534
2a42eb66
eeca182f
0815e710
35eb286a
10fabf92
c1f53b8d
dfbf09d9
33ec2b18
0901386e
0106e672
1243f1a5
1eee19b0
ce86fdba
f7d901b6
02d4ce71
2a7bf83d
f93909ab
e3e3de7d
029af403
ecd806c9
32e801d9
21410484
e1d0fb42
0fd11841
0d31f348
26050b7f
e36cda72
045c189e
ecca041d
118f01a1
e30cc0ed
1d08303f
2c0e0d9a
0e3cd7b2
cda4ffd2
d4a5f846
d8201096
b9ac0774
242acda1
fb62efc4
de7d2536
271b06eb
fbbd053f
dcd508fd
1d4d149c
0352f5fd
ee0aef14
1d92fbab
37360dc4
05baefe6
f3a4eafa
f3e1ff93
013b133a
f7b7f5da
08e72e50
1a8a162e
f2291e7a
eb4fe7e4
3b06f238
a6e01895
e695ca18
00fd108b
00542ac0
f43f3d3b
197c2104
0149e11e
607b3aa1
37aa101c
cc3ff8c2
f97af046
db47dc60
1f700007
465efef4
17e02d3a
0661cc35
fbd10971
cb41fe2b
0f9bfc3c
076c17e6
1ae51c97
312ef822
296b38c1
dbf60779
ebbdedb4
e4fcd26b
f1e31e80
ebc4ebca
eb02dcb2
cf460119
04b1e703
fba7400c
b9581ed9
2caacca6
c37cd63d
0d471f47
1311f2bd
120fdf1c
f29500f0
f4b8d804
09dd0285
29f10cb1
1ef30923
f799df21
02dd060e
e1560705
0cb4130b
e80c23a5
ffc6ebd6
fc14aff5
1e680043
f03c0170
f79a142b
231df2f9
e970f5a3
f8b4f8b8
f69df8e8
02ca21c1
05fc21d4
fde8e825
f232d8a0
146ee2fa
f6e40852
153aefd3
db430c31
d8913002
d344f0b5
cc1bf8ad
ef5014d3
0398f6fe
f534efb7
32c41b30
0289cc4e
ffc7f306
efac0ca7
dc21e02f
5e67f1c5
ec37d6f5
ec390c5f
156b173b
d39a2ac7
18ff2845
0d272f21
0ac807f9
fb1108e2
fd0aff08
2b20122f
0e86e6ef
0d620aa1
2b05f5a5
fd49d1c2
e909dc3f
1b6d2582
e726f545
ef9f2664
0dc306d1
4ab30b99
f9b0e7b5
ed29e2c7
c0451c53
ca5df2d5
ecb411f9
08c6ea03
435bf9ea
e7571f9c
1bb90214
f65edc57
0470e2d4
bc3e0dad
fbea18e0
f230f4aa
ded80def
f406d1f9
02180f73
e82eef50
fcc4042f
30cee246
e4010777
17cbe8a7
3278e044
26b91281
fe21f6bc
17b527ff
bfaa1893
30b61309
1e4e04a4
e6ba0d35
d7d80043
e2d8e113
ea3ff645
eed50bcd
134b0ece
f0fcfd05
f5620c95
f6e6ec0b
f8fafe7e
0040fef8
09b9e02d
2f3ad934
ffa1e681
e567148b
d6670682
008b1661
05700938
dc421634
3b1be896
0f7a110a
1079d047
240fef32
d6f6ef48
0b4af65a
ce230fd8
024d25bd
1a361396
3ac9fd7e
fe3de1eb
d0c1e891
014af009
e55bceca
3f9e38f9
08eaf63e
ff2ce5e0
0d7f0c0a
c5e6f814
377af42b
0892089f
f56f276e
0e3202c1
0fc32f70
3bb012d4
f66af779
df2cc3b1
fc100a4a
d6efeeef
cd29dbe4
f1e0dee4
f7da054c
0125e11d
15f2f9ca
19482279
e0beecc7
397fcffd
d986f032
4cf4ed54
f0400493
202110e3
1bb40d48
fa29f0d8
31aeed69
f9290caf
d9e10917
deb42c17
eabe05f3
e2e43978
f44deb99
1fbcf40a
f848e16f
03a50022
f862de39
2c51fd32
e2d83d5c
f45ef5e4
ed20e706
b8e6102a
f6a730ad
e1182df9
d8e90f2c
f4d1d133
3a8618aa
29e0fbbd
f2620b4a
181a0517
29831371
1caff4f2
1e191003
eebfe7f0
53a91396
e9990e79
dd4ff753
1acbf109
e13026e4
dd47fd79
ff5ee6dc
c3b513e9
34d0e274
ef0b1051
e3e21618
167fe58b
0a4f05fd
ff330da5
3242f24f
fa51ef97
23272e84
bb9b0014
1014fb9d
fef51492
2df90a7f
e76c2e55
e33409ee
cf104b13
f0f2fd3c
3016cf23
00560fd3
eace004c
0bf521a8
210f29ad
eb0fe951
1daef899
f9b94846
f623ff6d
0110f93a
307c203b
dc1ef602
f38c2558
d3a3e076
0fa1e86e
0275164a
15f1e150
1a0ad89d
f1d83112
09230a4f
259defc7
e8ce22b8
18140586
13130624
e34ce730
1409be69
d96efc24
feb52725
3a4027d4
4fc6067e
b2b3db11
52b5398f
201e2eb5
ff9902cc
571d1aa7
01631150
1dfca806
081b144f
0bbbca41
0f4bfa40
16cc06f7
db15c669
1e0c19ba
c7a6fc00
3d530fdb
20a5fd90
0256ea96
11c4e269
045fe84d
f6cf0457
29221b67
29d33a92
39330125
085010a7
2530104d
c87a04dd
dd61fdb5
4114fcf0
0614f5ad
19bedec0
06b5e2e4
0f8bc056
c7610197
ff18ea85
f44b2062
16a2fb20
1d032e90
fbc91a24
f0b7fbcd
fe54196b
f2e816a4
2087025b
030cf3e4
0d88b872
d8990501
f1181b97
0cd1c9bc
e591e1bc
0541d809
0048f219
e227b807
f3aff4d3
31c40093
f80ee829
fee2d6ac
0d29f513
1ffe2cc3
27431a30
12953e01
1fad0e9b
0dde2620
02700bfd
155c015c
cfa0e2a6
0e7ceda6
006cf685
fbb20506
28c030b6
e92eff03
0ce5119a
fc4fae61
f6d118a6
fdad149d
f833b041
f8dd060a
da93ffd9
1105ecfc
4e901c8a
20381be9
32cdab2f
0c57c8c7
e32ac6db
f9121215
e47206a6
03f1054d
2bbef084
3373ff7a
10de2700
2db60358
00121b9f
3485e7fd
237a14e2
03bd3cee
2282ea00
f484e61f
02ca3158
fd2b0816
e1641591
f35fde6e
ff82e8c2
0c8033d2
011e079c
0f2fed0d
268eefab
071216c8
fbdcdb55
41aeda65
34e724e8
f10b3c7f
d985f31a
1d23118a
f2c1d46d
0b61d5ab
ed6b015c
09dd2eda
14a0f6d8
0439f6e5
e5681da5
f581dd78
1356f7c6
1d78ded1
18fce670
2018d21a
f6b9f65e
1650faa4
e337e39a
25682404
2138c195
d39f0b7f
129535c8
d92f0245
fa221cab
215104ab
fe57d049
ea90e252
f557bbff
1e66f8b7
f80e1f15
f0def80e
2e95d545
f255ed7f
d652fba7
0ee2f555
06faf807
eee61d1f
08e71a1e
f0f0f234
18c7faa4
022d06ef
f84eee55
0b29ff72
0895f79e
f89322f6
142aeefe
f49516f5
eec7fb4a
03671107
15a7f045
e38bcd10
e6e8dd07
1b2c1af9
1b18efe2
24551150
de2f25e7
046f028f
fbf4ed1b
eca923ff
e7f00389
e129fa40
ff52f35a
0ad304f9
2e7e0a6f
dbdcfb40
23712c59
dfb6352e
1264ebcd
18db0ea7
eeca25bc
fb44f28e
fe8c1729
f66d2c19
48740315
fcc8e965
052c2eeb
fcc1e5e9
e1b501fe
fdf20219
2d60e5a5
f839eb53
12d90c4b
f950ff3b
3865e1df
c8b90522
221bf1d4
c87ad46b
3abb3bdc
127a1c03
1ec02c61
e9ab3dde
ef36d0a1
3b7f0b9b
065cfad2
40462d2d
f8e50369
d4d8d1da
fb512411
cedbe164
127dec6a
eca8ffea
22f3f7db
cf47fd67
096d11a2
fd6b1229
fa870b52
cb3e09be
5da41002
d255fe19
0f55fa71
10251bed
0949f2bc
0284f73b
f8780dfa
0777019c
116c2249
04ed15a0
ea85084d
f0ba3642
f3c2054d
615d0881
0deed5f4
e548129f
c3a9f1dd
faabf127
0e94b9df
ee5af583
1d37ea84
02731d3b
03bc1c7b
e888ea22
02e0ef1c
fa062a22
f234d311
eee4ebe0
ee83f61c
f53ceed2
e267e859
b2c826ad
fd86fa29
146ed493
218b2425
2a5917ab
e89a062a
0f920e22
16c825e5
17662627
f9c5018c
deb10836
01992432
fda9f724
f316e6cd
ed382406
ee37e32b
e78cecd4
ce54eb20
11c20f80
0cbe1bf0
f7ba2bab
3909fd9d
e62fe4c2
1fd00648
dcf3227d
ddb51686
eea2e831
0ded0b40
fb5126ca
3d64ebee
0f4cd39e
cefb106a
fecc0642
f284ea2e
d4900037
649e2e8c
fea7f8ae
e444156c
fdde26f5
ee7fe649
0c38fe0b
27c5ee1f
fc2129b9
f784e34c
2287e06a
c9bcf41b
f78b11e1
fe012e48
f261f3ce
f94d2623
2e76401c
3fe1d6a1
2d10f6bf
1ef0ef79
d297f7a2
eef1ceed
071b0191
355cd1e9
de4002e5
35c23e2b
0098d3a2
02e11bd5
08a6c99a
0f29ddca
37905fec
d870fc5e
02703042
070e2cbd
c5e9f917
eb25045a
f381cded
ed2149d2
cdbf0203
041cf059
08d1d670
4f5f12e9
13cb0806
27ba0f64
d2c0fb0a
e9441536
f544e872
c63a22d3
9fe7e18b
1233e259
0c8f160d
e0dee00d
3a1df387
ffe31ebb
088831b3
ef9d2554
1b85d8df
f9fb0645
15ef0fc7
03a3da1a
d8d2d4e7
34ad0993
f7f1e8b4
d5c224a6
c36f2684
188a22ff
eac517c4
3329db4a
00f6de9e
1754f12e
b70cd80d
0d511e21
3456e2fe
133afe47
fb2c2500
302c1228
ded8f36b
ebdce686
ec151a46
0de4d869
29ee0d7d
1a8012a7
11eff598
076cdb17
ffcadec8
dd35dca3
2359f067
2daecf88
085907ff
35dbdf94
155b2761
2e173877
17912fa7
d94622c6
24200240
f127eead
e73306be
e5641693
f00ee173
079d2a59
fc2906ce
0cdafaa5
bd1c26e9
fb1c33e3
d7691af4
d68269b3
fe9ee4ae
05da0ee2
22d3d2f6
2911f85c
0874204e
dd7ef916
f2620a7f
41173003
06cbfd6a
0f163c8f
f2fde4b0
2725fb5b
5e88010c
04f4f175
f709ff62
e6cca857
06c80517
09badcfd
e986d674
e60e1eb4
020c2567
0c1becd6
1a0ee4ef
f57509af
f8901973
0c881f7c
db24f627
03b40c66
277b0852
28c3205c
f5820999
0a844422
02da0bc3
f4f3d991
1b9a05c7
03f31a36
f20131fc
10a1e6b3
15292c7f
3a080f59
34cd08a6
040a0d22
deef228d
0afc2560
055821fb
c072f447
022d04ea
114bef5e
0288187b
f4e329d9
41e2047d
271f0873
ebadd448
26b9dc4b
ee82f68a
33344323
12542d44
fe33e699
0066ddfb
f7fbfe52
11d31a49
08b6e06f
cc50e09e
09060219
0af2f9a1
d07bf5d0
03ac088c
0e04e507
d628e47e
010f0bef
0a1a164e
2d23f9f5
ff043411
e9b41cbf
0e230e69
f346d37c
db86f009
0fa33433
0e9837bb
2eeccb6c
0724fab9
ccefdf0e
1f18f89c
d927e305
2c8b0068
f7d9ec10
ff05009a
fa3bf1f4
ebbce907
dc48e9d3
0ac5eeda
fd8e291a
ef09080f
e43f0617
25bdd102
fd3fdfa8
0cbee963
32c126c3
0d93c624
fd4df322
cb45045a
07132e13
fcda233e
13da0af9
0173f377
1de5e2e7
ebfaf30d
105a155f
0e51d9ea
292cfe14
fb59fd86
21d9fca3
36132899
1fc7dfa8
e985d01c
f764f84b
eb542337
054cd1d4
2a9133d6
d24ee3f4
ac71f175
c7540130
16f21723
15b4e0d1
fb3c0549
0ad1de66
dbd8eec1
032aede3
e283e43f
d12b1ae1
fd9dbbdd
ee270806
0307d211
0d990c68
c7abfa4a
eeb5d5e4
19e329b8
38b6f7ee
f24725f8
cad61862
b6341426
0a682a05
f12f002d
0d474078
d326e882
404e3e00
ef2205e5
38d0f912
ec76e575
2ffc051f
f7c6cd07
e3ec256c
e813cec7
fb121ede
cfc3c2e3
0245f9c3
16daf58b
f302c7ab
e0261f72
ef12fb24
d49bfb3d
fd6df4ed
fe62e696
df981a1c
eedccd9b
0ab2091f
1519047e
cae2ee33
ec0ffc1f
081208d0
f3ecf338
47990414
08fe015e
1116f8e0
330f0440
ecf4edea
4f67e174
1e431a6f
dba6f81e
f45b1094
ccb124a0
119302af
d16316a2
0724f610
d36d1557
757c2fca
fecbfe7c
0b48f766
266305a6
1c761650
fb331389
f1e2df1f
f690dfdc
078bda00
06404dad
f6072f90
24f00509
07cde791
cfe10120
0b521174
fad0107b
dc3d0d06
fef50947
c33ef599
fc05e960
207c2060
0699e3bf
2a3901dc
277dd241
e29d1d23
eb9a2b2f
3991d812
ff1cfa2b
b6adef66
1d4b0cbd
d3f8025e
f500ea82
03b5efa6
dea5d292
e4871339
2a8101a4
def50428
f29af0d8
cd2ef3a6
d1acfac1
f361f9a4
ef5fc4a3
cfc22e06
4cf5ce5b
2acd1574
0fb13f0d
e761ff06
dd2111c0
e014ea34
e3edf261
f796ea6f
eac8def9
edf21210
f1ff1ec6
1458360d
1946073e
16f1e961
014f0e49
063ac57d
ebdb462c
1b630a42
f6ea3f38
3e3addd3
0b11f9ba
da2422ec
0e77cc8d
17542d6d
1dbcf6e4
24981ace
120bfb87
f98dec13
f6b5f359
fd01b586
08cb19f5
0dd2f1eb
dbd7274b
ee72dc3b
b3b2cc7a
07dc18ae
eb5129db
3a7439c8
cc571f03
06e6f3a4
010619b8
e216452e
0d0be6bf
17d21864
cf0011ee
fec5186c
eecd1343
d9fff9a5
ff2e2b7f
12c6f3c4
2953d324
d654e180
efca0cb0
d3e9decd
d880d2bf
1c660746
ed860a56
09260eb7
23c70177
2ef7f7fc
09f61d3b
03aa1529
beadee7a
17ecfa43
f99adbed
26c7f457
102703d7
09fcd4f9
d463fe79
261e19ef
e5f3d261
0129eebf
c839d18c
e53f0519
ed1dfcaa
fcf4c3dd
ec08f09e
489c060b
0b130d73
c1e514fa
f475fa50
15cd231f
a8a5ee0e
d4b5e003
fb4f14df
f14fd6a4
ef51d7fa
1367fac1
f80dd948
e177ed4c
1b24c402
ea0fffaf
c07d0054
1f4ff52d
164dda45
f6b0e5eb
e7c821c2
056dd704
f070dec1
1784e9a9
0af6fa8d
f4c81af3
091be821
e3d30dc7
f8ab37b4
f6180f91
cfc7e6d0
1a7cc296
f1100dfa
137d07cf
00ac0d22
dc5001c6
1401debc
e5c80f64
e16224af
feace084
1b0f32f6
1ab81728
c598124d
0f7204c5
1ded101f
14dc12ac
022420de
d14f1431
cb29d96e
ffbbda8c
faf5e3a9
dbace1cd
12d90058
f4ec27c4
05861036
e7c22d52
089b0541
c4542adc
1e09cdb7
f63a13b4
28c7fc2b
f597efb1
48be2d35
0c4b1a3d
f1610221
ffa14c30
c659e878
11a90dbd
f8c15886
03fe19e6
e3f0ee02
ef1a0c54
e47cfdee
fab625ad
1c63d43d
02a0036a
df65feee
0ed6e1e5
eaf64b26
3b0f095d
1203e780
19291783
bc6c0078
f8c8fc0e
ef9a1c4d
215d1609
2a58f570
1af1eb70
037a2aec
eba6fa8d
e3ef08d9
c1820f18
115ff0c7
db6ff6ff
b50d351c
f62c243f
285dff9f
22dccd6e
14220099
148431da
f4220514
fe681780
2e4db13f
acc7f298
dcbc0421
09d5ed40
13ced9b6
1c2cce78
d67bfe18
4078d86f
ee9a3104
13821e3f
e189f5d0
1e3cf9ac
09fa10b6
e68124b7
096517ba
f80503df
fa541cb9
02131c00
ffe7fea7
2293ea3f
f4e3380d
c85aed02
f311d4ee
ffd11b1b
ddced76e
0a201d80
008ff1e6
0052124b
04bd09bc
186d2804
e9bfd6db
2359f11e
12d723d8
f91a032a
10892054
e197fda7
35512b87
095c2a80
f0ed01c8
fe79f624
ebf1d684
0570191a
aa2ad66b
bef417eb
feb3df6c
dd9f1600
041fde18
0e6c1277
c74c003a
12042e2f
1b02f566
353e2b14
d6ffe97e
0171cf7b
08e5e01e
097bfef8
e15ffae9
f1391b5b
f4275421
e63b1f6b
f128ecb4
ee8cceed
0135efd5
e3230959
fe34e976
0de80b78
15a21274
fb370c90
2de72835
fbe50147
09dd260c
cbe8e199
12faf63b
cf684b81
f2bcfda8
01ee41d7
d7b8d7a1
0bf629d7
1cf20c1a
e5c9082d
02ec0107
fa412044
f4acc594
21680d93
07ea221a
e8a8f20b
cc48fef1
fb582480
04f0d758
e4cdd558
2e7cfab5
fdc11650
fd90f405
2b1e05fc
ebed2601
17c9dab0
c20911d0
03084d42
d0c21361
dedf3b4b
e962f563
117b2426
3f8c19c7
def4fa8e
03e91666
fcf6f92f
07acf434
edded364
2865f3aa
d1fcfae1
026522dd
0657e69d
184bf6f9
205fee22
d79b0511
fb470002
d42816bf
2022d6de
024206e3
c22e05e5
06e4eac3
081530f7
0354009d
1174e802
032efabc
18a2f75f
4f7cd57f
00efd92d
e70906f3
e5f807f6
46380d89
3e0af5bd
deb6187f
dbebfd16
1cb6dcb7
f9cf0fd9
10cfdaf9
f0d73387
cb691832
e4c3371d
b9db23a6
ebb80b9e
ef1bd6d3
18b6250b
0e482731
c1cc202d
099aed34
07441673
ff07e3b8
f62820cf
f15ceddc
d05b1e83
245aeaf7
f477db8f
0d6520f8
ffae12c3
f5e97e0c
cd2f0c68
dea6ed8e
15d9166d
cee7fc38
0259f63e
12fe0f83
0cf5f7ab
083cf64a
fc28fe3f
f8431e82
fd78fc44
23c00913
04b61388
04afff4e
2e3a1399
e6742cb0
1459ef78
0a53e464
d989e0cb
e744fcd2
048dd9ac
165136e7
f0b8e983
194e399d
00b31c07
f040ee04
e9b3f81a
c4e2f8ce
d8e6217e
06c5f1a9
068cf7b8
e0ef1c49
f8ec23a0
05b80cd1
efcc1881
221f18f2
e0d61eb6
b89c2f76
2679c8c0
20854283
19d3e528
15091f6c
150234a4
072d2075
c882fbb3
ecab0640
33ba0bcd
acb61a31
f0e8f9b0
d6f81591
f16d177c
2004083f
0e02e265
310bec02
2ba1ffe7
fc9af31a
bdace9a4
e0b0dbc5
bfb81489
0cdb09ec
e505ee9f
f020e690
10591770
0adaeafd
ffa7df81
ece6e435
27640c06
f935fe6b
0649e517
dd3faf63
2d8d1a2d
d7344dda
fae6e425
0efd16ff
fa13edd9
2f490206
fedb016a
ea720db1
07031c81
ed39f48d
fc1d1010
190e1a26
5bc111e5
10114771
ce71f4fb
07a00b08
c99ec7b3
d3f20c34
f2abe940
68de2713
29aa2f26
24883cb1
e3f70f0c
caa9d890
e3610abf
148ad449
fb7e0212
15fce1dc
fe3a2a1f
009feab6
129a184a
fee2180d
0bd91f38
f96cebe7
437ce432
cef0fa34
0199e1e4
03ec0543
188fcf49
d917e543
e8d2d292
d6b8eeaa
2ddde484
1600f0a1
0f2d06ea
e13721b6
0fd40a66
0ada32ca
eaf92879
dc920063
d27a17fd
1af13d0e
0fd81095
fa72e239
12dbf5eb
22fc2fe3
0c23101e
1d57c415
ceb71110
18891091
fab0f8c4
d49432b5
10b6ce82
4dd6e9d8
26f7f207
ff36ecf7
6f0025cf
e81b0943
13e22229
f901ffc9
fc5912c8
3de1fb33
d537d713
1adee70c
d97e1063
eeb60f06
0d131ef4
edbb2437
2687087a
fafedf1a
fcccf43a
dba1e785
0591058c
f2c8f4df
f73af462
14fff577
0c57f8fd
0e8de6a4
f8d6f686
d4c5d5f3
1e39ff62
13d1ef4f
e9a52375
e066f9d3
16d2ebd2
15d7dea2
aa78ff55
fe640250
0afc24f6
d96b14ed
e710ed32
1192f796
074601a4
0b8f099a
f35b0eb3
3459c6ed
121cfa4f
ef4e09ae
f62ce127
2ae6381f
ebf30b26
f94cedb7
ebfa0a10
463de73e
f4aae363
005f2a72
15230774
c0cfd5c5
0fd80b5a
e44c14c7
2311eaad
1f01fcac
cfce01a8
cb39019a
13bcc93c
dd3ae992
39a8ffda
249ed1bc
db460a9d
00b857eb
cb6c0885
145d0351
08c625c9
24b5d64a
0fc5c814
d08a12c7
d27b336f
1b7ccf8f
e6ad1627
0e3d0d3a
eb3ec6c3
1c5df489
0fd0f061
fb971536
077c1944
f7d2dd59
160818db
e1b8d018
2690e287
f1290d1f
de3bebf9
fc35f64e
fb4e1e10
ed03d662
df20fbe4
106e2d69
00bbf120
2e4108b9
1a03d437
1b40e8c1
d4a7fe97
fdd2091e
d5460357
e0b43ccf
04b61b89
104d0d77
234816f9
ff7ae446
0c311427
1c1300bc
f27417ef
316ada4f
f44307dd
12b2f055
35420d48
b371df34
ff8007d9
bd5cfcec
3f66f084
ae5c1531
42bfd27f
2f0213f1
dbb20b1d
f8e9f027
eed1fb67
fba9f39e
15faf622
22622e9c
d0630675
0bab2d70
fd553a98
1517fa61
22ceff67
107032fc
c0071bd3
f02ffad0
fa1514a4
f9d1fa90
1725ec9d
1373d7fa
e1a80732
1e53f832
2bee0bc8
097ef473
cdb8ceb1
1ee5f2fe
b0cbf7e2
e495464b
16f10da1
ef08cf8e
da47c62f
fa0b4a2f
eb710c99
d4a7e628
e65cee7f
fb77e63f
f940cf7f
f22e0a24
f10ae3ab
15c10fae
f591fb3f
22a51363
ff68eba8
c4f6d131
d1fdfeb8
05cb2274
e13b001e
d1ff551c
fb0546b4
18d5d8b1
0b0719d9
f865fa8d
ffebf33f
0defff0f
db6f36c9
0def1774
025f1b32
0a4ad76f
4c2b040a
06fa1a33
fdd70337
1dedf747
34092231
f88fd35b
b00aaade
130c1a0d
f75b1216
f8c8d506
de7506d5
f26f00d7
262a27b9
db08f396
0ffd040f
fc9411d3
248ff258
f04aed6b
18270029
e15335e9
10d628af
c82ad0cf
2b330dbc
f91204d0
df41e9ca
e4fe1153
fd44ffd6
f27a1ea5
f5881abe
f997eba8
0ca6d5de
1ed6e170
ed89ef13
ca4cf8b6
0dd8ac18
f2caeddc
093d1660
2056f232
4194e36b
37820a33
14670adc
08de0819
c99b28db
2384db8e
fbe6c3ab
240a1c53
02edc20f
f5fa3166
0ee008b4
1a44e28f
e8a51af7
15bd146d
c9cf29f1
ef1b3586
10aae6fb
0c24d868
fccdd7aa
15b6fd11
f881e5bb
f3afe917
239317ec
03b9ef6f
2972ed34
030eecb5
f033fc22
f827228b
0863dff8
f3fe07c5
39ed02a3
0348e8bb
fd67ed7d
0a72ddaf
c0852a4c
16fb100f
16ca0cd9
20170a68
02362c47
04770e21
e8ed2719
f107d792
1d590d5d
e998eac9
fc69e9b3
046b03ca
08ba0145
ff42fadd
f8e71a4a
139828fc
e5b10cb2
1e9ce102
0a8b2661
1804fcea
1165fadc
0dbfcb83
273ef1f9
d045fdb2
1579fdf4
f2f602be
d56004fd
455a718a
eedb00fb
13eac70b
0694da4c
1c9becca
fbd0f107
1c28c668
ee1be565
102aed95
fcb4d53b
0bc6a46d
23800b7b
2c43f18e
e7a12317
0eb5ed9d
fbe407ae
d4c42317
e26edf9e
e64a1b68
c5770d24
07a725c2
06c8e521
05a9d20c
2215d649
048eef68
03eb074c
bf45c6ca
f693dee1
0569e92a
d13410d1
fabe0bcc
34b60c47
d9122d09
00abf4b3
3461f8dc
e4fa0716
26b5f4df
e9990a97
09d9d794
eefdb475
fe5bdf1a
0ae30d36
261a00bd
02b222b0
d5f4042c
30a00161
dce8f5d7
f2b9e78b
e8ab0875
20b9cc6c
ee86d823
d6d828b5
f451fbb9
f5a93a27
01fd30db
04eaccf1
0bd212b1
e64cf22c
f3410202
fca8d884
d6dfe075
126520ee
c02316af
eeaad971
36fffb2d
d6560ae1
ec5d190f
eaffffda
e6b01803
ff7fdf54
0e720f5f
fa57287e
f05beb45
fafbdcf8
ddd3fa87
12c7f8f9
136fddee
01360f63
267a200e
e96b2141
bf6ddadf
026623d4
2f16223f
fb670996
eea3edb2
db81fa6f
f169048f
e78cfe45
ead91383
0ddbdeac
2f86e4fb
10f8eb20
06ee0d2b
eeb0f79a
e25412f8
cf840832
0e85b278
17461da5
df8a3a68
2872fbce
024f09a0
f5981af7
3440cf4d
fb79dde7
13c20fc7
31a946fb
4279fa52
e485fefd
f6731395
f8750023
0959cc21
05e1185a
149205eb
fcc4e9f7
e061faf8
ff95fab1
e927e8ab
1b2bcfaa
042cca81
fde4c8f3
1c091c22
17e7db26
e8d010e2
c38bd484
125ecaca
eed615cd
c12af117
1e4bfb1d
037116d3
dc05ecb8
e46a1b1a
0a98efec
da7c3416
148506be
1ddaf7d9
d8dadd91
53cbe717
ad26266c
09413d20
29221cb0
e50134a2
dbbf10e2
04952213
194afeaa
e0daafdc
05e7ebe0
f7ed08d2
299bf1f4
ea890510
1b37d530
124c09f2
0a4336c6
19d5cbd9
f10628c4
0206dbc3
1b97de2c
efcbfaf0
e57bb604
fe38d752
ef41df3b
d7640a27
ffc3f3db
ddcb21f2
e2e60dec
0de9d0c9
12012a0c
f910d30d
483efd74
f6c3235d
ebc608f3
2055103c
0b31301b
1f8922ab
1d54149f
05882b4a
01251080
11250306
a9ae213e
ffad0e00
ddb7cce7
0da8e710
28d41613
11dd2298
047df899
411227c1
149f1f04
12d2e8ef
24fe1fdd
fced0233
2de9275e
eaf9fd3e
419524f6
f19029aa
f256352b
164e2306
c50e27e9
19c6f040
d8761aad
f56c0dfb
e8fbf5ea
0ad3c9ae
fe20d6a0
f6a2fdaa
c6f1f6ed
001cd4f8
fa3a083e
cd771a18
06563678
e29204a9
0eb60045
11e0a599
ce04b3f5
db191886
e98a07e8
a00b19ac
141912b5
ebeef30b
14942730
0f11ff8e
5804293c
039f1dbb
d4d7f07c
fc2bef4e
e67207dd
232b0b76
fcc314ea
1bea0fcd
940ceeb3
cbca111f
cf17018b
2cb8d257
240fe989
ee0fbe45
d554ed9f
e7b9e18d
4f201df5
2ebafeae
054ff127
ec4721b5
d6c60f73
f6d504c5
174f1da7
19e636ba
2874bb07
0bbfddee
d95e0936
0d98087e
2b53c4ed
ed51d8af
2676fabe
28e3ffd6
02b702f4
15179df9
fae3d86f
fcfcf2a1
2113c95f
21500b79
f229e7c8
fecef662
e1d5186d
e37208f2
ed5313f5
0121ddbd
1bd6ecb6
e5e41826
c83e1fca
f658ffab
f99dea32
dbe625fe
f738014c
c9d0d314
3aec01c8
d8ebe47a
139408f0
cbc808d9
f054edda
0052f476
0794efb2
292eb7ce
fe52e5e0
ee3fdbd9
dee6e3e5
fd14cc15
d3b8c20b
ef661ba9
22e1fcc7
026abc9e
5a551eef
fdad10c6
f85ce43f
21530753
fb6517b6
e4c9db1b
f2de1a82
fd9d103a
39d60d8e
f2aaf245
3741f501
0a49fa2e
f354e385
1077e870
087d1cc8
0ee8b2fa
179c030d
1079125b
1259fa40
0ee8f50a
f1dd1459
098e4aa7
d1b2f87e
446e29d5
d2f3fcef
231151a3
fccbe5a2
0732fc98
0d6b28db
0601d3a7
0e9bfbf4
a902da95
0d82da30
e16d0388
fc9509ab
e99bcd94
00d1f4ac
fe6e0a50
0aa0fa3a
25ace7a7
0632c94b
0f61fcfb
ed490482
0504f982
174dd1c5
fac30c13
125ee0d2
e91c02d6
d98f0218
1aecf72f
ff76f988
fc2effe5
ec681990
fd0ce2ac
0e9de82f
0ad2e672
ee3a3ed4
1a0ff98e
006cf7c8
1959f620
1c974790
18ff19d2
fdb01cbb
08f8ee66
dceff524
f7cae2ed
eeb214e9
29d20a9c
008414db
ecf412d4
2792fbc9
f2c035da
f8f91053
fec23497
0adb05a5
2b32e28c
15499e4b
09e6f9d9
03b1f5e6
1b98daa8
1e9cedf7
f5accf35
ee84f002
20a9eae8
0031e241
000b1375
148432f3
cef7f6cb
02d0f9c6
d853f69c
fccd1507
e1781926
0fc6f755
1936e462
258aed66
1875f2f3
2f6a03bd
f797f2b1
dd80ec07
f0f0d52d
072a0901
19eefd38
27f6f5cf
22dadcdc
f9d1ef70
15a229af
fca6bf79
2d1718a3
10e6104a
22e4457d
dc9d9051
f54b16ed
d4cc2ae9
102fe349
0af0d2b3
02390df5
fe9fe0dd
dfcab6f0
f203eb7f
e0d457ce
e4ff0f67
1c34ca2b
2db3e283
1549047d
009ef98e
0c5edf18
25da215a
245d04a4
093f0d85
f5a106bc
07ddf484
1302245f
f7ded874
fa261f40
f747df37
e1cf092a
2d181a3f
f7da0393
dea90d91
c8ba10b0
133133f6
d3f00433
e92be4f0
13ed1356
e869f753
fcc020c6
d9c9d7db
3dc6deec
f41309e0
091fef21
047404f2
14902d79
cf56aee8
075de837
ea184493
14cbdda3
09500f1f
f9011f80
089bec52
f2a210a8
bf22cfa0
21240945
41eb19fb
ccddcaa4
fe5fed3e
9e0513e3
d180e88c
f234ee07
f569ea29
c88a0dca
ea9707c1
ece5e20d
006b0fa0
e1530d74
f23820e9
f963cc91
0b7f0d26
35f0fd6e
b371e4f0
f92de4b0
15160617
1d0e3a99
f9bd2376
fa8fe002
fa21110f
2891f38c
eb44ed70
c4f3fa5e
1f5605cd
309f10fe
e5bdf5f4
e8752c27
0d7dff94
e01a1811
1cfb082c
f43c2cdb
f82bcf7b
fdb31388
1c20239b
f820cfc8
f3e9145a
40cdf136
e88f23c6
0ce1f4d1
ec12ea1c
dae1ddd6
f622cfb1
27c70424
0c9f0204
316cedf1
2c352589
0bc3efaf
2924fe2c
e97302b6
365c1180
1b70febb
04410c27
190eeb04
33153f8c
e7f22d86
05a62bff
2ba00b2f
15730752
1ecbe020
fa65ee12
0725de2b
0dfb0d69
e43ed03b
0cc9262f
dc4deabf
f1c6fd6d
d39afd69
d509e15f
10b6f99d
0a6218a7
e04e278d
9b890745
1138e551
fceb09b8
f6605378
0fe6097d
46600f4a
101511b4
0570ec17
fada3a9f
03f02e57
eea91506
12201e77
19ace751
41181f44
078fa20b
30db0d2c
25ae2232
db8e337e
eaa90e46
16d2bb7b
0050e5eb
f96bd84c
f3e7d051
f52018e2
f225d5a2
12d5206e
f71bfa9e
de5bfcd6
e0d605eb
ae691920
e90d1e70
2c23442a
31c515ae
370a0b03
053bee9b
06a09811
d89eeef8
0858d7fa
d158eb81
05ac264f
f7a016ad
f9106405
ed833bbe
023b04a4
fabde21e
f094ff92
dcbe149c
00d42fbf
00d6bb0b
13d7c19d
2d6f2c08
058c0451
e0affc40
e2a3302d
069af5f9
fcdbfe06
33cf0a35
d42ef5e3
358acaa1
16fcdfac
e74ff2a0
f626e9ed
0b941503
d9ae047b
160e26b0
2204f379
f6114204
294fef8f
030a257f
3a3e4991
eaae0f57
10f9ffbb
0ab5ce76
14b7f76b
200804a0
d3060d86
f222fe0a
2434eda4
000e029c
1a73f7d1
c780e575
f922f6b0
f8fafd2c
cfea235e
d9d303ff
fae1e0bd
074cf697
005bff95
1e71d283
dd1f0134
feb515c9
22a0e9e0
d1f4c48d
11b1f6af
17c40fcb
f7bce4fb
10e1f14f
1f0e3171
12773509
0b41304d
05e3fc99
ce74def7
f3cc2af8
e0dcfcc9
26b30ce2
fed9e333
0660ff30
d574fcdb
22f51ee5
fe5df1f3
03c5f2bd
ea5a0f0f
20432eeb
36132476
2859ddef
fdebc709
1f1713b6
54e94bc5
35d9dbdf
24c517c2
28ddf18c
288fe849
28260c21
13c4ecf8
eeb95304
f67ced78
fd212204
d7a409b3
ff2a13bf
f7dd0340
0b3b06a0
eeb71a8f
e923236c
fd544a0f
2fb6b29c
2d8cf51c
f818fe83
ceebc8f0
b32d0d2c
fa10f8bf
2daae7b7
f890065e
4600cdb4
fa18dfe8
edc4e7bc
f4e52054
fe223943
0ce033c6
f3def6ca
2d5c0ebc
08165890
f7fdfd82
1319fb52
ef8fe681
ec12fd0b
0849f64c
ff38cd31
f0bf0625
1c352457
230814a6
e1b62e20
4037dde3
f5620588
3f50f09a
036f2b18
2fbe1140
1bff1725
d7042358
03a5e9b6
f9e9058d
e7adce4b
0bb3f8c5
217cdfd9
eaa607bd
ff9ef777
e2a6e47a
15f3f814
e067fc00
00900b0e
d7990865
c939fb66
fe1ad28a
d425f6b0
0c6f0553
fd8f1b26
25e42b4c
2340c7df
3a3617f7
1ab6f95c
06811fe1
dc33e019
ddb91c53
2de41327
12c0fb58
f4e5f9de
0f2e665f
1145e804
e9491432
d49f156b
23a4190a
ffa5089c
1c31dbcf
3b6bf942
ff3c0333
1a53f47d
222c185b
d52befb1
d0a73b54
e7252899
22a812ca
fc761370
fb16d25d
0845fc30
07acda9b
a09f1633
0e31f050
de140656
0592e778
023d4041
d218e850
159ff61b
ff4dce53
f4e42c2d
450de43d
2af8ecc9
f6eaed63
e2162acc
248edd07
0e65ef47
ff5aff6c
d3e5067a
2d710305
e4c1d34a
ec95f1f1
360900c1
23dcff15
e71fe562
04e7ec40
dbf9fd0f
e55dffe0
1f00236f
ee0d0dcc
09f0ff4d
f890f2fc
03f8f50d
f5e7c142
11751d83
22572812
1bf0258b
3df2da7f
0af00929
3046dd89
004bee46
15d3285a
147112d6
04bf2c78
f6130c94
feb11a95
000033d8
db290eae
fa180dcd
fa0efc19
9c3803b8
e354fda4
fb3e132f
cc56f992
2f0c2320
f774ce4d
f8c509fb
dd3f2445
d9630c5a
fb3c0416
037b26cd
e67708d0
edbd25e7
24640651
def82ee7
f308d7d9
3c7b0f78
c46e210a
d46ef4f1
f4c814e6
c837620f
0885ebda
02692bc5
f5873515
fa32ed56
fedcd575
0ad2e0cc
0afd05e6
07cc03ac
f429092a
1fddee54
0570ded3
d495fdca
fc27021f
295c0782
f483df45
2830fa84
ce7c1e4c
fb08192f
e45bf05f
15fdd901
0ba71e6b
16b7ea17
032201d5
e3031ed0
46b4f29a
d7dbf8f6
ff364e62
20061d35
f9240b03
de2cedb1
fe542e9b
ab30f521
e59206ab
01c7d7e0
1d3345c2
2892d2fc
4acdf69c
f605e80d
c903f3f9
029012a0
e01802e1
0b3e0d2a
106c259e
e4c302e7
0fa2f268
f018ead4
095dc5da
16af14ae
ed52ec78
14ea250b
ea9d2fb6
cecd1041
0293fc5c
22a82d84
0e17e431
dd692df3
dc97cdb3
e9d6b686
1a460cbf
11e40b35
f75b2fbf
da872332
db1d0dfc
2c542508
00e7df7b
