0efa4c88
f1f61a87
06e4426c
e0be004e
094a50c7
fe581dc8
b3f2dc65
000310d4
f3d818ca
07c8fc16
fdb01224
fd45e5c3
105bd271
0b17e8b8
e7230b99
f8ee057c
285b340a
1a26f413
d9f7c169
4b0bedad
267f05e0
ff49fb25
0ffe141e
0e10fbc8
21e0e8eb
eaf7e5dd
ad1ae0c6
e6f2175e
0127fa41
25511282
a4b12cc3
c62b1523
1b930bf0
014ff3ee
d26906b9
0e53f417
fd11f024
1fcf27bb
0b051906
fe76fe57
3efe4d33
12180a27
b6bafae0
1e570273
1ed1062a
09a81dfe
c7411640
1fdce379
1d850ad5
d88ddd6b
ebd82f70
35350260
021aed56
0055d9f9
f201eba3
1738fdc0
0f73db28
030720b1
e00f217a
fd23e307
13f13d01
442ce552
d60b0e59
138bf7cb
e8fe0f03
00ee1c4d
2d920e28
efb9f383
415334df
0eac2c65
f91add05
052236b6
e3caed03
12500337
f8802b01
ff44fb21
e2fcdc6b
04fdeb46
f0ef110a
3134ce71
e66bf4c1
e8180f9f
0faf3de2
efcb0129
afd8173f
1b880990
0f53f721
1f13f552
e2c6fdb6
0c439f18
07a82801
e945fa47
212dfd1f
10f8eccd
e57a2577
ebf6e401
3e2438b1
0c1b1acb
d7140d5c
d322ffa1
e887055a
0699ebff
bf1b027b
0284f0f8
fc23fabd
27432ebf
f1b9d288
f4fc1027
05091392
f6632eea
033403ce
d2de1a73
f2101120
0ae814aa
e7041f3c
39d51c4c
0788033f
1cd5fa54
0713ef6d
f3cae84d
e4dc1a4f
f81223eb
0735f052
180dd9cd
1dee2c12
f2a11372
dbbae3e1
3038f536
eb21f81b
14865200
0c542fd7
f461fd6d
f4a9ede7
0bca2c33
058b5c6d
deeff8b9
04ab0d43
f1e0e413
e8422899
f8a621bd
2e560af1
2c87fa77
14ec1cd4
ec4e28ae
e85a14e5
cefa470d
14d5f58e
c0f8f198
f5d71e99
d0ef1731
1e100843
033d2a70
d1e70eb1
f6051177
3895c65a
d8b02c31
4107d098
229aff90
df76e37e
e817fb16
eb08502d
0e6f051c
05b31e33
fce1cfd1
201d03f0
fb16091c
0618f06b
2a33f135
101f2a0a
04bbe394
f682ae8d
ccec113a
daafec53
f8fe14f5
2888fc8c
495c1d04
03f91487
46841708
fc65000e
321c24c3
22b25b0c
ffa7e489
df651cf5
d4961a88
45eae6f7
f7121f42
0feccab2
df6210a4
0b91fa37
468d1f6f
181b1039
0dc1062a
24b5fed1
08baef46
11b61a00
03521c0c
00332e46
a072133f
d2a0e369
49680dcf
f4eee5b5
fef90b83
0482e58e
e1f70fe4
e06af0c9
28900242
d627efde
9f42b068
ba9e1271
d246a1aa
37fb3fdc
273ef073
cf7aec37
1f0efdad
09d3fde3
e81703e7
d9771fff
3bf6ff47
078bcea4
110d1825
eab4e7ee
06c8cd51
347bdc44
20520dad
f43400aa
fa581d2a
07dd12fe
e48ad181
145a0877
19dfde12
d09dcdd9
203d01d3
1403f755
2389220b
fad80f5f
f99b0ffc
fa1e070b
e7462beb
e527ce90
1208d11d
1f5bed1d
f9aa348a
ed49c994
1f66f3c8
1b8cea73
c182cae6
0dd9fd56
f20c132c
4477e3e9
e1aff247
0991139f
ee5910e8
2ad3e7d2
f7ea0519
043bd96d
320f02ef
fecedbee
15512aca
f3552137
16020564
f1b05895
0dcaed5f
cb9719dd
456516e3
ea59ea33
d8cf0f88
1d5b038c
d8a0cdae
f754ede2
f15dfc4b
36d9d043
a300f2e9
fe6e0539
0d4c1750
e87cdef4
023f3b68
151ed0b5
d5c90c65
ed35d17b
49e9f408
e873e2be
f296f524
e0b1193a
5869ce3c
fa67f88b
3107131a
18a731b8
f702f68b
fcb4f7e2
f4570127
d2bcfab2
2c7bf784
1f4bc89d
0cc51ee4
17c0fefe
1f97dca3
24e7dfa3
1cabed51
2c94eb5d
e4c2db3f
f2ce0f4b
1d50fe6f
edb625e4
f7f9f5b1
f3dd2382
4d3608d5
eda61536
132f1115
d94cd094
021c24d0
fe813060
23dd1098
195539b8
f97ad79e
c045ee6b
f501dbed
e815cc83
1556f2c0
f83dffca
261633d5
d8a8d1ca
32b41ba4
d10515d6
f81be99a
fba9132d
2ec02686
fa6316f5
f237f6a6
e2151c70
19f923d2
a4e0010f
06dcfb29
ef80f017
2d1de1e5
0560fd35
f01906e1
17abe076
ee88ec7a
06e62031
0e51c8a0
b58e0a99
d48ee65d
52f0fe5b
16620a03
fa1defb7
143cf403
f25b18b2
1688e238
053431a9
fc04259c
e0bb07a6
14c5f561
f88dd028
fb6cede3
078b0385
0b8f3a79
de5521d5
ce5c0149
6c7e2f56
deea0334
f5e0edd3
20e008e2
d919e072
f5562fcd
c802f541
e9c0e33b
f7c00b46
0a712a3f
06f3f398
00840ce7
1776e55d
1f32331b
04b0d5d4
fb0ff9c8
deecec2a
10672cec
24cc133c
f84915ab
e011072c
bbfce805
1b4ccc28
ead9faff
2d75206a
01cc3312
08fddc11
29f8d9fe
e9fcd4c4
040add40
f1150fda
e59efc87
f5c31f5a
de18cc08
05c1ef7c
ec322d2a
1d77ffca
e881eeb3
ed5702a0
41c809f9
06e3f7cf
079efd70
02872427
d58fd972
e241f092
0c55d8a8
db482a3a
45f8fc26
e9880946
005515a9
36f10e23
fd1afa57
04d0c877
1a24e58c
d7e435e6
cda3ed88
35a20de9
fee503f3
ff7db581
f1952b27
eb40e683
fb98fcd7
1c97068a
2be4d28e
0b9901e9
1e68edcf
1fc1144c
f713fda4
fa0e1cae
03e71a8f
f53ce42c
1e871924
17edfde7
ef8f0f1f
12ca4895
0a2de96e
ffb1206a
071ffc05
f8045a36
24f9e901
ee8dea46
f7aa1340
f7f009f3
2429f8c0
34fefdb3
e619e94c
b6971d3d
c9dafa80
f523ee40
204fe7c1
ec4cfd8d
33eadcc6
fb47eb4b
e8ebef0b
0e094242
091bf1bf
1f1edc9c
f139f348
2a1612ff
13adec2b
161d0945
ea15395e
ed731442
1fafff18
efbc229d
e9b1ed07
3a5d0f40
1df22faf
e985dcc1
e3d4e8a5
164dec53
1588e2b8
f393ee01
da311ccd
0124e25b
13e0fd16
0c00fb0c
165a258b
ce37b699
179ef97c
f7ad0268
14d4d6e2
e7d2df04
ebffcfde
eab7fa40
48bd2c4d
925334b2
fb3e0b04
1eda14e4
22aadab7
c4170bfc
d2b62c3b
e328da44
3526e5aa
14ca0757
109d199f
15d80b94
18a2def0
32f5d2db
1cdad56a
1dfdf2e8
d9c6008b
415bdce8
f8dd38cd
0e54e92c
f443eae2
c6d1ce9f
ed990435
dc7bf936
f252d3da
fe800765
f016432c
dccd10a1
0186e576
1ce0e7f1
12391e7a
2069fb31
0a4d1fd0
ee7110cb
1be905ff
3016f926
e43b14a2
1841cf58
280d3207
e4ea238d
e7cc087c
24a6e0a7
1f320a73
e2d4010a
f961d9e8
d221ce98
f94d22f5
19a45332
3053fd32
0c89ecc0
f1270c5e
23ee1c86
2be305d6
d2f210fb
d0b4475a
02a7e0f0
26d1f6f0
e09c1d48
ff3f0bba
198cd29d
0baafbbe
dff1c097
c60438c3
23f95b2f
e3d7e22c
ebc0e184
11ccee3f
ef6303d5
ffbfdc79
059d0325
f5301906
3715e4bd
1467fa66
0342fbd0
1c28f528
1ac52701
04de0fe1
bf22edd2
13d916af
f1b9ce5f
f05ce601
3a44ddf9
ec760729
3a56e148
07f61094
1eecec72
e7e2ff00
eb5413a1
c470f8c4
0c9e4ae8
f646eb05
561b248a
f681f2c4
0dc4e83c
222ff379
2265ecce
3c2e096b
ee00f63b
0dd8f3c6
fa9cfcd4
d61fd4d4
fa8b0095
183f066a
f2e6ed89
e4140bbb
ffbd47f4
0f2a207d
fa16e92e
13312106
df301312
0344d11f
a9401a21
1193e554
053044cd
29be09d5
fd911f98
2bc2de15
e6c713bb
436b374c
575efb90
30332cc8
0f52fc1b
1782f26f
1e28e776
0cf72636
0a6ffa84
1193ea0e
f95ee102
fffb02ee
02ded2ae
ea2219d1
08c92f00
ef00dc32
c5b6f347
1374087b
e4d328a1
eb3ef094
ce1a2888
0cd0078e
f8520b82
3811064e
f5773d15
e068f0ec
fb4d2a57
e7b5f164
f1cbe294
09cbf319
1bec2bd8
234bd0a1
e50a181a
ebfce1ec
e973f3c8
bee82e55
1405095e
efb6fba0
e7bd25c3
fdb2c589
426201a7
146ef58b
fdf41d54
fdd41a86
1f70f2db
214cab1e
18a5195a
b4b40a3f
0d0e5438
26081418
da10dd83
0d71edd5
384e0434
20151bf4
2e2816a4
11be1776
4729f44e
2db61ab0
2258fdbd
1144385e
c3b02ef5
118d2f18
1a8e30f0
f1c704df
0043f5d7
cf0b07d8
e3a70dea
fd8fec02
f6ceedcf
252fe734
c8a5d63d
044be6c5
296c1a3e
0f59d730
0a6a1cf3
17cf016f
b30fee20
2a1aec3e
f89307a0
3db0193f
0a8e25a4
e34e0fde
0719d715
159fc445
ffeffcc4
00141f19
02200120
d679f450
13ae1ff3
1f1e1323
2014f8ae
0f3de345
0e90ec68
07e0cdff
eaab52a8
f19dcdd5
e9d7ea6e
07fbd460
ecbbf8d9
1c4704ed
c66fe382
df5feb85
2968e48b
e509e3ef
0f2cfb7d
d9c44d67
0a6be980
19ccecd8
12641dda
ef93455b
f4e00762
11851085
0917e60c
