362d0279
e0c11269
1d77ed6f
f19bea22
1ccdabfe
c89eebab
f2412b0f
f4ae100f
ba91db93
c6c72246
217f0a98
2b552b7f
d343322a
12c6dae8
e23a38b7
edb906d9
d34ccd6f
23de0424
b642f788
cd6b1fd5
ef83e609
2261f20e
ef64008c
e049eafc
01705e7f
1cacd6e9
27b800d3
ff23fb5c
0c87f160
123d1442
03020830
d4750e7e
d2aced51
e9fae4dd
2d4c0566
16a81e2d
ed91fac4
18ff0acb
1002e323
18e724a3
0d7a24c2
0d6f0f6c
15bbd1f9
f00dd934
0714f9e7
0948f9c9
1448c4b7
fd4dfd5f
0a18cc56
fa53c2c9
da20ff3b
dd391aed
365ef9a8
0b9e0f1c
17b5d36a
22163b53
11d1fae1
fa90e5b6
e523128f
e6af0def
f636ed76
f759f03d
0996dc71
00b40e06
263ed68e
b8e6e8d6
0f9e0271
2bcbe1d2
daad0c3f
1c900e77
03d524cd
e94310b2
1229c9f7
eafee1d8
1fb5b691
d349003d
134100c2
08e71291
d447c2ec
01584e7a
0b690021
00e1fcad
11193f9e
1e3e15de
0d520b57
e129ddcc
febb2317
1017d58d
16710a19
ba59f91c
ff57e1b6
de8dfb46
be38ed98
d92bf6bb
10f4f01b
0088c7fe
08cf0693
0f941c13
28d4007d
0ea8004e
e84c02b1
27c21ec8
f6eacde3
e1aa066b
0150f234
268f0872
417f29af
06a736df
16e91122
0cf419f3
1ae60875
1c20d723
10bdfccb
04cd0a40
ca4d2c9a
e4de194c
eb87d4c0
286f04fb
b59c0ab6
09291055
d7f335b1
ddd912d6
e458ba4b
dac401c6
fd28ec96
cbc418a7
961716d9
fd42d7da
2f45070a
3964e191
ed8fd33f
d83bf286
eb02d6b6
f51fdf7e
2eb00ef3
32f2f42f
dcb8085a
23890748
f524ff2d
f7914202
1d7a04e0
f9731928
fc6211b8
d2830914
0e14efce
fb014782
ec1c10d3
1afe03fa
d63a0d7e
f806f659
0cdbff7f
2c2d19db
ed8f0567
02dffe51
29f3270d
166c15bf
e671ee14
b57e1fb8
db982a5b
e9dcb865
df90c730
06dcf2f2
2e9e2840
1b5ad669
2133247a
e2aed173
1720037f
d59a3da0
fd200c56
f8cac1c5
39d0e870
0a69cd52
11be1515
e89f090e
fcbaf005
064dea58
01511735
dc19fe57
e30d0858
1c8fb41e
04dd0618
f44a1941
ebd1dfbf
37e605cf
ea27e734
ee68f351
48d43284
2455fa3d
fa3dd1c7
e1c6d815
00f8f4db
285ed7bc
fa7403d5
104400f1
c799e992
e9f406f5
04f2e02c
07df2ed5
c8fc0480
0852f84d
1dba0f33
0549fe8b
f27cf63f
f284f044
05cb2cdf
f876b685
ffe4d40a
3db20764
fb96e15e
2b74cc6d
fe4c1ce5
f1c3fd0a
de8aef9d
3a210a02
de30255c
f8ccea96
eef4e0ca
04b01f98
21d6e4be
d14b28c2
124a07bc
e9e8e822
ec32d5aa
bdd3ef1b
2033f4ca
f56f01ad
3460dcba
f11b24a7
ee27f2e4
f7fae3af
e787ec16
0256f6ec
0643d345
20c0e6e8
f369df8b
47050bc2
094e10c9
dfb11b01
133c130b
e155e32c
1cd829d3
45d30a46
ca0814ea
12c80ecc
e8a22fd2
26b9ea0f
fcd1f423
32a7f087
d9b5ecec
0de5b32c
111927dd
18d6e47b
08f00810
0dde1ded
fc6e3ce8
f7a521e9
c537221d
0490f42a
11ec0421
09951a38
1e421a8c
1136e47f
267d09df
04a2edba
09890231
f076bef8
0040ef7a
e6a9f51d
06f3e9ea
f83b1158
f5cfde98
f9b92e7a
e4b60918
ee22deec
fee8fb0c
1c7202c5
da12c464
f3531959
dd8df932
c627254f
01b8139e
0f94e8e6
fbbb159c
fd1e037a
3e32fb20
0044ea1b
267f03d7
1004566a
049a1fe2
09c70110
f28a04af
f40eecb6
def9f2b6
008be6e6
0c9704be
c7fae913
fc6fe6a7
f32c42bf
2f80f4c7
efdd2599
12fadb3b
efa4faa1
06e9cc30
011bd653
0d1dfbdd
2f93f27c
0ae2417e
e43dec83
deb01685
2744e914
0b17f8d5
f6fdd740
0accff00
3043016d
f79a13f8
3cb0215a
07ca17e7
16f4eee4
ccbefd5b
dab3b95f
e440147e
ca9cfd87
ff77f1a5
e40ddd61
28cf19b2
12c618ae
1f36f994
0478564b
0eead721
02542647
fff73dc1
ed01178e
06abbe4d
3441f9a8
e165e771
191b02a5
e78eefe5
e711053d
34ae1844
0a47e220
073602dd
1ca2e746
f310f6c8
2792cfc1
10ed27d5
2f7f1a79
f2f2fd9b
166bd328
e66bd683
be89f956
3616c0d5
151e0191
18511cef
ead32153
f2a414fa
501b18ea
c848033a
ccace67b
ffd61cd3
cacff149
10c1fe93
fa30d8d2
162131eb
d55fed26
1720ef6b
f836d27a
eab6e0f3
0b97ec47
29521133
1fecf2f0
13e0e1f9
1e591859
0641f85e
124c0eef
0d9f206b
0b3d01b5
048d0cfc
f0bef37f
12c7ece6
3a4202d6
0f6e00af
e16b1202
256017a0
f48c1eb0
2214e4a1
1ee4e1bf
e8ca0ed3
025f0d99
057429c2
f8b6df88
fbe40191
d251fbd0
f68ef783
ee37ff65
1443eea8
0ad22686
148c167b
22b815f3
35ccce9b
f56cd3b7
293ee5e5
051e170e
e480e44c
f7160fea
102f0c70
ec44e690
0fbbf40b
00802c36
2c82164f
f765e12b
0a7b052f
14c31171
dabd293f
2a21e1da
0e5e08c4
f5820c79
f4fadd8d
1482f10a
e4b60aca
112ff444
0e54e683
0b0a14da
fc2e1b90
115cdd99
e50bfb18
0d6f22db
ea04f615
b29adf37
15322535
e642f012
0628f586
1c592e27
1bd3e30e
032d0ec8
f80610d5
157734b6
f1df2172
0b95fd0c
5a81f073
0772eb35
209604a8
259dd2e5
45f82499
f45be8f4
9dc737fc
061adf49
3df81067
b835f6fb
ee7b08c9
0f9119c9
272503fc
fe441cab
fdf51cd6
0ed3fced
ee4ce80a
317c0088
f24ef1af
079d03ec
dfb6eb9e
cf253a65
04304463
dccebeeb
eed20f1e
39a91b7f
27e80286
f94bf4cd
ffabf716
0723174b
131c02e7
d203ee66
e14fda08
c804f565
1387dd59
da21d9d1
0815d599
18f0f362
e1a4dd55
f6ffef94
d1b4f5f3
1ef00369
344ee760
104901c5
1088e613
fecb2162
d5ccff94
174f0cac
02d70b7a
e73d17b7
00542ae3
d8f1f642
07bc3951
0009fd6b
f14ef745
cd44f194
eea43eab
1220cb61
f923e6c0
ebadd295
e4bfee55
1b3c4256
224cf351
e404f469
e336de04
faba379c
ff59d6bf
05b1e6e6
caa41781
f44ce8e6
37edf92e
f0cff7d6
f35b0f69
e37cfe2e
23d617bc
11bcf579
1f74f590
fb3025ad
e0461066
e52debcf
21e1e190
03d5e947
e32fd4fe
f021f4d1
ce201466
0289df0b
fe5201fe
23d21fcd
fcfdf92e
d6aa0207
32b3ff7e
047f12b5
1752efed
0c14faca
fa7bd13e
d0e6e163
2cb5ebd1
2d8dcea6
fd67fe68
26cabc7f
c29de26d
13463e3d
f99cd7c4
28a83e89
aabe11e9
1649fbd8
221eff83
0869049b
fa1e29bd
0ed8070c
e4e6007c
cdd1db87
2a4c1289
fdb0e219
d8972390
e50c1cf0
e84fbb3d
de36e6cc
1302123c
0437ffa6
09de22a8
f8c417b9
00912bf6
f1f80b02
2715eb4b
1581f788
35621fd2
1ea9f51e
1edb0005
f63606c3
15b7f447
0ca21c4a
fb32ec33
0ee50699
0a4dfbd2
0fdbec78
371007e7
1fe51947
e9880e01
13914ffe
f825f3a2
d31ddbcc
17970e7a
1534e1f6
d8b2158b
e339f42f
f0771f8b
01feee8f
347f0114
2a1f1306
0e22047f
2fb72f52
0c450552
147802bf
e2981893
f11de0ab
15bd3f11
e640fb0d
e3721b5c
f9edf12e
19742ca4
060202d1
f180ebb9
0b69f474
11c51212
0404fbdc
e0b40f89
d925ea2b
cf2f2679
b5f4d5a4
0044eded
f624d508
eb8f1459
e459feae
07b1d60c
0b421dab
0b3723b3
f2ca02cd
ddeefbad
1769d120
07e7faf1
ed32072d
00b6030e
41d71b04
bcb55c38
069b0434
f9cb0971
19870de9
415b037f
eb4d1068
f9e3f6b8
087a0cbc
d8d6da63
0c02208f
11c30594
dc842684
2c370390
c6170c47
240313b9
e255098f
4942f2f5
ff7ede7a
c036e911
05c915d2
0c7e30cf
1db60ddc
155637ec
18fa27b0
1a84ee08
038834cf
3279e1dc
1041e8c7
da03cc67
cf0de80e
dbb3167f
48cac7c7
02f80e6c
c6e03190
fbb11381
216803cc
e79bfa0a
142e17a2
355418d3
36faf17d
195a2d13
0eb602c1
ed41def5
04acf484
d95dfc64
fce2bf08
225fe4a0
e89f1f82
fd1bd5dc
0557f9ab
ceb9edf2
0bd0e6d8
0f7a026a
1405dd05
2fefdd09
cec6fca0
356e1398
f485dc19
0864f432
d8abed39
2b35fc40
ec730c03
f3f41ece
f42c0f56
28bdfc42
1e2c1024
f54018c8
e693c1bc
ea280974
146b05a4
f5710a3a
f49f0a2e
0de30a96
3bebffd6
428cfb6a
081b0258
1468e43c
e3e9e972
0a6610aa
c68ee737
1c5c22db
1d71f49e
c17d0672
fbe319a7
f8371b7b
16be0024
e98f1cb4
320e25d1
0bf8fb20
c8d22006
391ef2ca
f6591585
08311a12
01f93004
11680347
02561d68
ecef007a
0282d2a3
1d42f411
086618b3
1045cf2c
102edc49
11d38192
4e47f64c
2ea41148
03a813e2
ff740122
179e04ab
184be990
0677d547
2111d29b
204dd1e4
d4f5102f
fee5e163
fe56fe51
1d7506f2
130cfc77
dbb10386
e59abf01
0776c608
dfdd222d
0185efda
f9d2e85c
fc62a198
e852faa3
0f8f1711
ca281fab
1f810cf3
3056dc12
da9af473
1f6523b4
e369f933
13cb1a13
1ad80d4a
d1a9ea6c
bc8fe496
d1aee1aa
148a2e44
29faf558
f69c2305
3c94e844
3c54f986
f4efffcd
0b05e2b9
f1f6e227
1412d134
f67deb2d
e4d4f54a
1c561190
16250b23
b1b4fa71
ff11e6e5
07dbdbcd
3ecf0fb0
0f2eef63
e6e116b2
30b50d34
13772186
2436effb
f49f0838
40a5209f
0ee31c3b
fac230f2
f82bde54
189ee2fc
19bceeb8
dbc3f490
ecbabe38
e23be98d
d7ec135c
036207ac
12a115d8
c9a62015
2bfceaa7
001d0bbd
24d1f8d3
e3d7f92a
17f3e4f1
ebfcf3e4
f7b0e521
1645ce54
0afe2ef5
e06b0ca7
e627f5f9
ae3dea99
06134218
0ceaeb9b
fcee1451
e41fcdd9
f131f1a1
1320fb53
fca8e3f9
09fe2614
1a7a075d
0ab61ecc
309a07c2
f327019e
0e892844
081afa9a
3dd724ae
e1c7d7c7
f8c2f7fa
e09b17aa
003d197d
2f57f650
04b51d49
47332160
01afe455
e9e7cdcf
cf2bf57c
d71ae1e6
0a93042d
e6501953
0d8138d6
314f1eb3
05d51b20
fcd2f219
b809d796
d8ed298b
35dbf363
2595197c
44aafbbf
f8b106c6
335fe016
0d662e85
1cf338e4
edba1eee
07c0fc6e
e411113f
035bd35b
20dc1203
0736e407
fe6ebcd7
23920a7e
e7e1e3de
345ce60a
fec9d2ba
02c00b2d
fef211aa
fbabf69b
1cc3bb71
2275c828
eec9f26b
e1faffbd
d638fac8
c8b5fb31
104507de
f1f83106
fcfc30e6
03c90a93
fa47fe00
135f27e8
0ba8544b
f10ddc07
09ee113f
f4c67071
d3f1060b
2eb5c547
b14cf0cf
bd33220b
fe7ae739
d233e05e
04c9d683
001bc258
d091ff52
00b2e53d
1951ff87
e8ed267c
f117bc6d
ddfbfe2d
c7212ae3
0bf6e23b
f94cf80f
16f50657
08820ea4
ed31e5e9
0131d9d4
fdc0e15f
ec41d047
d1b5061d
cc63be30
22c1f4d3
d44c0e2f
fdebe361
2584fc83
e9d2052b
1122ed5b
d384f6d3
f36ded75
c37de13e
e7d00869
bfe7f7be
c8e11b7e
1ecfcacf
e6c2ec8d
43342131
1344103e
fc9b2498
bd3e2c0b
1f3035f8
0d0a02bc
197f5036
f8e0f3d0
12f2c7e3
03c6075e
0bc2034c
3ead3cce
0a1b030c
c7b4f634
206ff4e9
ff30d179
40d2f232
a3eb0a2d
f6dd2a94
f9832381
e6a001ba
17a61045
346214cb
0430e198
09d315db
f18d226e
eaa9fc8d
226e0cee
120923ea
fda9f176
21b7e189
e86a11a6
f09fee26
dbffc2e5
d53024a8
0e85e80e
e7b509ab
eb3e082f
f1523467
1e881cec
099f3cb2
0c640334
d857d3f0
d3adf2bb
de031523
cb3f1a5b
f70c0c41
d0b2ff03
f023b4f1
09b6f2dc
0e901dd9
f0fb4106
16730365
faf30d1f
fd23039f
eeba3389
176acee6
0ffefba8
01810fe7
391bda70
f4e21851
ef5901a0
f424fa3b
dbb42136
fd330e65
e6a2e6e2
d7d5e307
eec122bd
d80d104e
fd97127f
e64a0b19
04730e53
06fb0907
dd6b148f
fcf42086
2cec4cb8
01a1e804
e5070a34
3cc3d47b
fb010bc7
289c100e
28e827d1
0f851955
31b61c1f
d4c505fe
15ddda30
eda61992
058a1f58
1618dc2e
f85ef20f
0634e8df
3cba0fec
e7a0ee94
2223f33e
21f53f11
ccae0e42
11964c70
ee74e686
258b292b
139002a6
1cc6d6c1
f634dcab
0b1be5cd
0808340c
0d931128
f5131ca3
016aac07
ed89ec4e
dde0f586
c7260573
1d3a2623
e2a2efb2
2d49f316
f14fc2c3
2c1df3ad
e1d11931
f5e9dd71
122a16e6
0774008d
