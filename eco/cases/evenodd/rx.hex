18ba1c82
0ca914b5
fe1f07fc
f9cfcdb1
f637dbee
eddbd4b2
f65c0321
e5960702
197f0e9a
ef41358c
159f0072
fecf041a
f8530f87
066e0712
17940f7b
0be0fc74
ff29f9de
d6fd042e
0eee0f49
04ed2541
f81aeec1
0def17f4
3e282004
fc920688
28e9fd81
fa24e7d7
07482adc
fe222bd2
1bf1fbd9
0a8b12b4
f0f7c725
e2a9dcba
d8b9ebe3
17e60a2c
e62ef746
02befc45
0ea8158e
01c2f48e
e2e5d6f1
fcf0117c
118b0121
efc0e8de
01c0eff5
0a41f073
292c07ad
e0f50a7e
fe81e9a1
1335f55f
14bc0f38
f0dbda89
04dffcfc
f7040973
ed81e7a2
f959f36c
f1abeb2d
0c410657
ee590539
05cde457
1abbe605
f6570559
e30405c4
0f830ea7
19e73324
06c0eaa3
1cf514b3
1379eef5
f1592703
26cde7d0
d749f564
fb3805e2
01b7fe91
fa13fce1
d7b2ed08
eb3febce
07542f33
06c0d71a
e517218a
e987fa07
eed4ebdc
0a10ec7a
f065fbbe
09480ffc
0ea5f320
19ca02a0
e7731bb7
1e35f062
f65b27a9
e4c2f3c1
e05f1fef
f851fad5
ea430d44
f957f0da
0fc7f537
20aae864
cadf12d6
f77df0b8
fa23fb5f
fea0d242
0bbf1cda
fcb10411
bb80ebe9
1855ec35
13640767
03abea27
066cf0b1
fe7e1388
f5ecebeb
04aad9fe
2767035c
2088111f
0da2e5bf
f26bf81b
20f4ffd0
0e770014
01fbf591
e4df01fd
1dca07f5
0480fc8d
1e2cf640
1a900da7
f7ef0ea4
16d4181f
2b422993
222e0c0b
ce950f0d
f4113bbc
f88a1e6b
0bf10e2a
235315b1
f197f6c8
1694f0c5
1de604e0
fda505b4
0ebaf614
05810315
f929fc66
f3daf3c6
e4eee66c
089eeee0
0b1616c0
f7ed0427
039e0721
ec180487
20d9f8cc
f4c106fa
201e0b54
06891791
188ffefa
1bbaf9bf
23e50a38
16601827
fc04220c
16a4184f
08defd14
ea30e298
0fb41f0f
0b6e1aff
fc70cffb
e35e1a7a
3af2d3e6
021ef997
0c6d15b6
e1350294
00b51b7f
2163dd6a
fb2f10d2
fe4a1129
f23debd9
07062564
f1942c7d
ef920e08
05640cf0
d6a50ea0
f1d02683
0fa3edea
04352b39
25eb2005
ea23e4da
e1841325
fe360152
e8b2f0ff
173df0e6
0b5e0a12
11b0f666
d4070857
e2b31043
e5b2f777
0c1ff4df
f86901db
2e1ffbf9
164a268d
fbbd09a5
e173fcb8
06aaea99
03acd909
df2103bc
f1d5f9f5
f2cff566
cc94e25b
dfaae969
01f4ff97
ffd70d9e
f7a1efd8
deda09b4
07b60c98
fd7d0deb
eab90490
f9ecf84c
015100b5
f894e08b
009d17ce
e6a6251e
013af8e6
e615f7f9
e58df615
fb6af86e
0d59fcb1
f1020f4e
1fffe87d
1fcd179c
ec8f1b2f
e4d8194c
0a7f1067
e95e0444
29a60b4d
0360118c
0bd1fe0a
0071f8a7
fafa099a
068ac026
f6680792
dc8eda65
0669e3e9
f3831385
257bf681
033f00c7
14340cd6
1da9f2e5
0dc90003
f089fd8b
ec850ba1
fbe22349
f488f3b0
09b62d2f
1b301328
1068e2b7
024ffe96
0b75f502
eca5eb20
41dce9cb
1301f860
ee610ad9
0f8eda58
1858f092
06fde469
1748082a
f34716e5
0bb9dec4
07d40eb0
01d9fdb8
104ffbed
f582f352
0156f1c1
0d04050f
14fc3c77
10e9fbe2
ec78fc45
02192ae3
f2e914e9
edf3fc72
dcdfef7e
0549ec13
00ee0616
f2cd1276
f2632b6c
ede6e5f4
16161c04
0a80d7fa
1277f96d
fb83f279
12ad15af
21a5f7f3
fcf61c4b
0bc9fe3c
0dddff22
de56f387
0a5de2fd
ff72fc5f
f344eccd
dadd1dae
27a61bbb
e2631bdb
fa160688
000affe8
1b8f1736
f338d6fc
190b086f
fd48f1ec
0c16ec0b
0bb5f6f0
f84e05f0
eb7ee74b
148f0ea2
fe8b0ead
e1b706e1
fe2b2c72
cdd3f717
1565ed6d
0ff5f3bb
1efee25d
2d7d2696
fc00c951
f116f9b9
ecedf0fc
162f0016
089c1421
f32dec31
02830055
fbb3e0bc
f11f0cd3
dfc60948
e848f423
02fa0b41
195844c3
f265220c
0700f00d
105f263e
e366f29a
f74f0a5d
ebe8194f
e66ffd74
f477e889
095efc8d
eff4f01d
02480a7a
eaf2225a
fdc115a8
eb060b39
ecd7fcae
1cdbecab
1aed1fe4
0ee90ba8
eef51224
25dc1f8a
04cf0c74
db080a05
22a71ece
10282d4f
edc9ffc5
035cf876
09b5f04a
1085e861
1af5d782
27160541
30a02dbd
1653defd
ea5912b1
faf2dc06
f8ae3b79
03ab1bfd
0e0eef72
02aa15ec
fdf22288
de4a0642
d4452df4
0b2413d3
17bc01f4
00b50278
0664f12d
0038153d
257f0b54
fb45fdd2
0221146f
f9eaf4d9
0b9806b0
0ca7153f
eec7fb9c
fb15fc4c
e58c001a
13b9fb15
fd1de085
158b0747
003b12d7
fcdef485
d747fddb
0a8344c0
fba3f709
1411fedb
fd2825a4
18b042ae
0800ff23
eebbf255
eb0d0103
0d59c6bf
fd380cb2
0d13f07a
f85ffdac
d7cadd0d
06d1eeae
f43218c6
08fdc83f
fc6efc50
dfea137c
0a95efdc
035ff0b3
eda104e1
ec580c7e
2b951b54
0d19c6d3
f8280799
00c01773
f96f0ec9
ea48f927
cb4de313
19d4e194
1dcfe12a
f516e46a
1a89e225
e2c01650
d412e27b
f1f5fa5e
032c22ca
21860472
ebd7fbbb
04ef0151
f9ba07c9
18e71017
f3bd09c2
061dd4b7
f895e5f6
e07e0b5e
e7400294
eac2f05f
fe0ce21d
1066cd51
e53910eb
07330a38
1306f669
fc8edb71
ff5fe903
19ade946
eebdd134
f3d00240
0f9d0706
f5e3ed78
045b0527
ec6d1c4d
fce3faf4
e8be013d
ee4ae592
d24d07cb
0f92dbdb
ed50f1f0
05cbff31
0033ee8e
e7b1e756
1beeee7a
e7c1f56d
0dc4fd03
fda60409
d3b6ff4e
2b77ec9e
1eb0fecc
d99fe391
fb57f932
060df74f
e1970a6c
0ad5192e
f69402c0
00a801f8
063e0233
1078e114
206905b2
0dd0ef79
0692d51d
fef2f5c9
0120fcde
06cc0f96
19c20e6c
0dc5e93a
e15bfa15
f8fdf440
f330078d
20eae9b6
da7d0d0d
03e1d5f6
0b11eda0
f3f91983
ea82f20d
f3f50714
038a0b90
1d8d1918
e709ee68
0e4febe8
f7b6093c
fa3a0a01
eae00b77
f64d1208
02dfef66
fe05fa60
028c0db4
146a23e9
177bf0d1
fc51207f
f03b0e0b
f757f491
30e20466
18bfef32
e355f852
1da2035b
361c079d
0f7ce365
18ebdc1e
041424a9
3ad50219
e22a06eb
0b37ecdd
ff9402c7
173cf914
e805f8b2
0e3c1a61
f83b0861
ee63e871
05e1fa13
0e94fe21
e2e3f838
dc7f1bc7
e27e0cee
1162f96b
065ff8aa
faa10c71
e27a0213
f088f655
1b6a005a
185b0b7d
0192fed9
07e3ef8e
ede30a05
1334090b
02a30c72
e08fffe0
fefa038d
e3c117b8
142afb71
fd63f27b
04affd1e
1373ee41
e76f1738
f4bcce03
2e10f34d
249015cf
f85dfd61
f349df1e
e31c031e
233b0549
0e14296c
0293e0ce
0326fbe5
e057fbf7
074a1715
2a96e0f2
0161e0e9
160ee5f6
078304f5
0b4e065e
e76cdaed
fe322945
f984190c
fad41a16
1d07f5db
004720db
123de115
0998fdb3
01f0df95
fb680cab
050c019a
0fa1d3b1
18f4fd37
12d0c96e
05a8f9a7
f06ff8d9
039ce860
0b152a7c
1c1307aa
e3df051f
0449f221
cee30129
030a02dc
e197e95d
d262ef93
e91ddebb
fc621f7f
3c90f06a
f7dffc3d
0f4d01cb
f0a60715
02da02ea
01b6d761
0f091bdc
f2f7e2cf
fe91e9ed
1f3214cb
1d69eec9
ef770ba7
0a2501fd
ee1a0848
f717e396
1a49f1a8
e3ce01d3
0543e0f9
2067fa4d
e7e6e795
fa801855
1b3423ca
0ce8f05f
e5e0ec97
02c8ea99
081bf274
0b52382d
d6fb04b7
fb400ff9
056905ef
041ae214
f6a62441
14451985
173efafa
c268f12a
1c1ddefb
f3b8da92
f048f64d
00b60609
f5742617
1425f750
1f8efbf5
2cf2efb0
ff9cecbd
131d0838
fb210d9b
04a22cd7
f72afc20
ff76e5a5
e632f389
f92dfa56
f6600421
271a15d6
1a4be94e
e45a0092
00f210ea
0c86c7d1
02d0f3c9
09f00de4
1febfbb3
2942d7dc
0986f383
f3a41d51
1e26f97b
cd951ac3
e5a8c299
e5ea0b2d
131cfec3
f8bff6cb
f93bfa2b
fb08fcc2
08d4ddb1
f68a2afb
d93e0e64
347efd0d
f8d61c80
d2cdd791
e0bdec86
e15910df
ea2b0029
07e9dfa0
3afe05db
e9daef5b
24baf3de
f98df24f
1568eacc
05f3dc35
1605f3e4
edbbdf7e
106235c6
2b070c5d
03f2ef37
faa2d677
ecf803ca
fec810f1
ef55ed50
24371fd5
0bb71e79
e29325cc
1c6cfd57
e45319d3
1d73f3ce
10dcf862
f681f0c5
f994f1ea
06030301
f3b0f4cc
cd940865
03d7eb82
01ec1eb5
0c6933c9
1ef71fa4
ea77fed0
1343e8bc
0a4708f0
0ab4e9e1
24dd14d7
0380f3d1
f25de7e4
fbd30e97
ede8fbbf
e983019a
fe590cfe
e751f089
e10dd578
ea1ff02f
0d5e0596
05c6e847
0a79152e
ff413273
0dc2f6ea
13e2ff45
3e3710de
24c5e6a0
1e10269f
015202ad
087dfb7d
066708ea
2004d151
0102e143
270ed5c2
fd5d0beb
f437081e
e1730881
00d90d36
1058f10b
e15a014c
fba40390
19eb0571
f001135d
10bc19da
e03bfcac
0048dea2
fdcd0e80
105b18f7
f7e2f06d
05101397
dbd0e615
ef8609b7
ef21f516
10a4ff02
fe8104a3
f2972bd4
f2cc07e0
e2cc0518
fe4ef634
0537e985
0cea1cd0
febd0241
0d6335e6
125f1166
0fd42d7c
d38e151b
08e7fc2c
f3e0e9a8
fde80016
023d0a95
e3590d5d
1359d650
e2881956
ed1ce229
09000862
0fcaf900
0da81860
f1c2f307
0179f3e4
1d600405
3b66f81c
0712f82e
fb8af671
0e57f145
edf91c9f
f935e06b
16070d1f
e964e917
fb83de5a
e738d28d
0bc61868
f9ffe6b9
1713ffb3
047dcfb2
d3baf6bd
0996033c
e5d9df2e
0258edbc
e8f61a38
1e7ffa50
0a7adb3e
fa990192
e24aef4e
f0ce20fd
fb350ef4
f848159a
f30efddd
1feefc18
fd931e71
f76b38e2
020a06ff
f708002f
1e5b1c99
23e4186b
f19deff5
022f11e8
e0fdee21
0517298b
2c90f8e6
f04ff946
15ac0105
0edefcd6
e474d0c7
0a4b0b1f
f6e80d2e
f6d90a86
fc920f79
310b0389
0d42ef0b
18c9deae
07280091
3191f954
ff5520ce
fd52f7b0
01921064
11cc02ed
0a80eeab
f953179c
0f022020
f752ed48
ef4cf14f
ef940088
206de615
fff4fcae
ec31f66c
f59f001c
0d13ea6c
0aa4ed30
e9840514
17e1f430
fbc4f634
e836f0fe
cf5add67
19570186
f4d40404
1adaf317
05161b9b
f5e1e9e0
d8491206
2d7df48a
f884f711
f730df3a
20eee84b
fd3ae865
0d982cad
189fdf1c
fcf90c0c
1d5e0663
ed7e1b92
226efa46
2c08f838
0dc8f774
18031be6
010021f8
feeaf94b
f5d9f399
116ef11b
047cf44b
f2b7e3d1
03ea27b6
e60603f7
f096e289
17d0e042
00a8f154
e9a9eb08
2253096a
0284eea2
05a00f3c
f6bbf849
1c56fc93
22431966
12aef690
d3c5fbd6
efadd10d
d2eee65d
e9f31065
0416f900
f98ef27c
df2e36ab
0b68e57a
18022262
0c0a1fc9
1a1618b9
1bfefe22
1671e131
ef8ce355
15ae3d5b
fa8020dc
f9db12b2
173affb0
05811399
0c2a08b4
0927e6ee
08fc0268
f055f931
f3bd0f20
f8a31cc7
160106e2
1dbad85c
1d33fbb5
0d9dee40
095d0f30
145cfd84
e87e118c
0259104e
1b95e49e
e80aec65
13a7f354
cca3fa02
0d291d43
03b4e2c8
efb1fc3d
f9e8de3f
22e00a64
00152a43
ecf712fc
162bf645
dce8f8c7
d831f598
154de440
e28614e9
f02ce0c8
fbaef32e
1874eddd
19fd1e22
f375f992
ee6bf14e
ea5a128f
ec5a101e
e2abfa18
0d4625a8
f19e0d39
2d540fb5
ee4af076
f04fe698
f7df12ba
027c0d61
d9d414c0
dd622fb3
f24ad839
f8ccf2ed
02c20398
07662bcc
fd6320cc
ed3eec8f
e970d570
07ba0c37
034cec22
e2a31a9a
fe9129d5
fb272047
fef425fb
e75a0ab0
106d2233
f874f158
ee68ecf3
ea1c3a35
076f064e
ff80f64f
f1cd14be
1c5c15ac
082dfa83
f13d1b4e
fee7fe4e
19250bc8
08600002
ff4ee09b
00ca2673
0cf92acf
f37de975
1313fc04
f82306bc
1aecd6d1
12bf0446
055aec7e
c8cfe351
f9211db5
0ae7f322
ee29f6a0
fc890a1a
d25c0585
15852ef7
0db3fb0a
10871eca
f9e100cb
fe3c207c
0d4303c7
1a9c1d46
1680f0c8
081211c1
fa501995
f2e6f910
f9340723
032ff4a2
fb912751
e3ed459e
df8d0a15
0c11ec2b
10d1168e
01c3087c
ee3d11f8
0a44d925
24280251
0974c6aa
1497d9f6
1de30073
d7f3fbef
fdf428ba
063ad88c
e43efa09
ef2bf157
fa16d92f
0da7ca00
f88e04e4
ed3a0459
fca5fe41
1b4632fa
10d7fdea
2b36ee50
de83f936
e315362b
0700e772
04cf09f6
f17eea60
1fd10b52
11ae0b35
03710ed9
03af0c23
0dc9f495
f4cbf9e6
1cf4ed07
d09a0bc9
08b2157a
dbc0e801
cdbafbeb
2cbef660
0e501c00
056fff04
edc2fe41
fdd10c05
0e9d0ee4
dcf61476
c944e436
eb4d0eb6
e4c70731
fd4f172b
fb4b0969
f39509f8
07280b8f
019f0186
13fbd842
11c3e8ae
084de1ab
e8a51281
092e02d1
11bcf68f
21d10d2c
0227fead
15a30b17
08740711
0db909bc
35c9e2bd
0638e90e
ecf4104f
f472f03d
d5abe6e7
f9371a51
2b56e295
f8e22d7c
f3750b5e
22f61dae
05b5f1c3
e744e572
fcd6054b
271001ae
0fda0eaf
3221dd5b
0552384a
f58c038e
f6e71b82
f9e7fa67
f5d3e927
40200819
f241d96e
121d08d2
ff19066f
dc10f969
24fffcb7
f59fec3b
e7cae436
1ede01d9
e0e7069b
001efd0f
ea24ec9d
16fef8c4
e9cfe893
eb11f3a1
d87601c1
14e5f6eb
f39702cf
e14b0981
faa9e75f
c21af246
058efe42
12abd9d9
ec58cbda
133812e4
fae3e0da
175d0923
f55713ef
0422ec04
f989f2ba
fd170210
35180ab9
45b70ad4
e8aeff63
062debc1
ea6de5a4
e9c130ab
0fdf1239
f87e1765
1e3804db
ff09ea28
1d31f5ae
f1e6faa8
d92d1703
e57a081f
02b904b1
01aeea15
fb9afde4
0b3ddc30
e7cffa8e
f51306c9
fe72ecc5
fad8090c
127dccd0
e3c9fee7
0dc90eea
2021e719
0572de0d
fb87fbbe
0e02032d
035605bd
e3c9fda0
0e0af43d
e66df3a2
ff44f39b
fef40c07
1b61ffd1
0d8a1897
0d9b109c
d921f706
0643f83d
f7e60d87
1485f75b
02bb19a4
e792ff8f
286efee7
0130fe09
f5391ec1
187eeadf
12e0e5e5
ec5f0b85
14b53012
05691ac6
209f0036
f1cf0733
e5d2f765
0a03f3b8
fdd5285b
132b0fdf
ed74dfa2
fa571981
193e00ea
f21bd475
014614e8
0a0de980
24da03bc
ed0cfcdf
d65d0999
0bd4eef0
1768daf7
03f208b4
0cde14a2
f442f048
eeb6fe8f
d994f957
00e9d811
1dcae746
040912da
003de813
ff60f413
f9d40278
1dcfb70c
0005efab
fd45ea5b
3cc1212f
f1c8ed0c
fada12bb
ec73029b
076900ef
24670ccd
1a88fbac
ebfaf84c
ea17cd2f
06461b7b
d9b4263e
1c03f9a8
087ff0e8
f8bf1c17
0c98fdb8
11a00ed2
0dcc1fe5
02f40921
fe941dbd
f1220c81
defaf157
07effc75
2d161922
1205f7ba
0997f7b1
0428ebe0
edbfe6cc
d4c00295
08c2e178
2c372584
e7a60897
11e5fd0c
0ee5f08b
f45dfca9
0bdcf5b4
1282dfe2
dba8ed32
e73f00f2
0cd10e2b
0111fe5d
0574038b
06630ce4
de960306
025afa30
da0c16af
ffb6f79c
03820655
fdd5f4a1
eef006be
11b9e5f7
15ba282d
28c51597
00561a4f
189af0fb
eb1d0cf2
fa120e63
fb1e1c0a
0053f024
17b8134e
eec30d22
1c1117bf
2edb2570
12740163
09e2ede1
f901d9ef
f2e508ef
ee31fb77
d82d2688
2239028d
056fe9a2
e06020a4
0bda0b8e
0f690e88
0a0ee132
e297da16
1013ea1f
ff1af72b
01661e9f
07941205
e0163464
0265e632
faf51508
291be6db
05df0328
f962ea68
fa3cf3a4
04ea0220
0fefe4e1
07c1f2e3
0ed6ef63
e3c4da6a
f125eece
0426f936
00fef9b4
ea7710ac
ff7bff57
d134f417
05a0db5b
056ccf8e
0cd0ed12
1d9800fa
146f1a7a
009be5fe
00f3002a
16ed0d42
e725f42d
25331018
01afdc3e
dc8d1724
0e7bdb25
0682ebc3
f652119a
0d3df391
db38f3e3
eb57eaa3
f956f666
fce30b56
11bdf1ac
e98befcc
fc700ba0
32ba172b
f5281cb2
21bcfc16
0385f7da
ede1e414
079be85f
f529f947
d7bcdd97
efe3dcb2
f49cf97c
1a0ef54c
068cf258
20e925bf
e5b9e5a2
f04c050e
11890dc0
eba70756
0719f2fc
0f2ef4c5
10380e1a
fb9c1a4b
2d6ceb58
183d00fd
01cd18f1
2941394f
2102eddd
0718e62a
0d70f073
15710084
1a08f1ff
058e12a1
1b430d09
ee6ff4de
034b0f77
f470f681
f7b102f0
f75fef80
e9660414
1fb0f90c
124613b6
e5f9eef4
fd0305a3
eaeee035
ec13d91b
19d013f2
1fe8fd87
153f0daf
de02ff9b
095c02ab
f0581b3a
17e50a97
0115ed2f
faad0143
08f8046c
e1730ffe
f24a0b37
17bf0099
1cdb1d80
faa51683
f802026f
f55300c6
e928f9be
e935fc8c
04f6d846
23903379
383d0a24
10a51080
016afe03
bec6f9b7
dbf6df0e
fbd5e5da
2955075b
0a26d5b3
cff0102a
f9a8f04a
003f1fdf
f90efcf6
205ede32
0f9dca56
f5bbfd15
29abe70e
11f00e10
e6d9fb7b
328505f8
e5be174f
174efe02
f69aeb0c
f4ec0bee
29541dfd
f354f447
f6e9017a
f9ef17cb
034c0e68
3704f5fa
e2b4f2fa
17f1ee5f
f602e2cd
f7f50c92
db27f5a7
ff143594
f3c20b2d
15671f2a
1b260d75
df8805fc
ed5dfb6a
03a0021c
0628dbbb
170608cf
0fde0995
06f82ead
fc6604a4
138916af
fba60e5c
231fe108
eb590d36
0713075b
e955eebc
0daf15cd
09dcf973
0754f71f
3c28090b
0ae5f30b
12a911ba
f9be15a1
1f29075a
f9b4cb38
d8de1553
16cfead8
1405f7f1
08acff32
054507ac
ff4e0cd6
da6900a2
015f1149
05a90ffb
1b74ea64
fde01f41
0c19f568
ff6ef515
f8d810ae
0568ed0c
0fb1edb4
f5d737b2
f7d40655
f342de50
15a4e950
13a2fc5a
02d9f866
0f4cec7f
fb4915b2
04cc0fca
18d7f939
fac3dcad
38500b87
005bf136
03672d64
d04fec66
f6ba0e54
ee39fc42
fc20f14f
29dd09dc
ded3ed26
3b6deffb
1aa8d2fd
f7e724ed
ec510d87
071be7b6
10b6f4f5
02c6de51
1ecfe1ad
00e106c4
068f2034
0bfc05ad
13fdfc62
05531fcd
0515fbac
07fffe1c
04c6e069
24f3e294
f774e89e
06a8d391
e7e3f204
d760f4e5
de8df9ec
e2b8f372
f680e428
1544e757
fb211459
fe32ee00
2d680aed
f93ed1f0
e80f36d9
edc80ed4
2d4f0da7
151f21c4
f9c4ef2f
07dcf16b
1ada087d
dfa90bed
fb570367
f442df4e
19a6ef4c
fe32083c
e482f275
fe47f796
f58a0939
21caf326
1678f994
ebc10599
107c0b34
04e3f44b
1b92fcab
e3a4ef91
09a50ead
f4690768
0c17fc2b
dc0bdf1a
1f921756
204efcd0
fe22e215
df7a0d98
e17006ce
ea4d15d3
d49217d9
09f1d5d5
f902f700
f49420dd
1b0efa60
febf04c8
ec060f53
18550531
ff10f899
ef86fa71
1233f56e
277df9e1
fe94f411
f207f5eb
f7f002f6
05e10c12
f7f3fbe7
120d1b96
17560692
ff431743
ec4ef5b6
2234e6e6
cd962839
e11de447
04ea0a54
0c211b64
095b2af7
19730e63
f858ebf3
4e380b84
2808fb4f
dcd10946
f812f761
deccf2e2
1404f754
2d5cec2d
1bc016b3
f5bcdd26
fffe0745
dd830d4f
0940f938
0b400d50
18f70b03
1db3ed13
2a7e19bb
ea770e41
edfafa01
e289e9ec
ff461715
ed7df891
e877eeff
e0e70da3
fc73eebd
0efa2a68
dac72719
0eb6d28f
cdb1f5e7
10eb1063
0862f22d
02cce5d3
f7ec0454
ee21e9a8
06feff13
1e7bfccb
1680fd8f
f1eced2f
03460334
ede70cf6
0d690901
fa6c1d4c
fa82f32e
e807cd33
13b8f7fe
f63e0591
00010fa9
13a1ed5f
eecffed7
f974fd5a
f7aafe49
0ad7148f
0ce51477
f80df127
ec8bea57
0581e7f6
fcb507eb
0940efee
ebaa1221
f324297a
deea0244
dcda09b0
fa7c11ef
ff8bf9b5
f4f8f878
27d7040e
f3dbde8a
fc3ff797
f9010cde
e06bf55c
38dadd6e
e7e1eae7
f6e90d48
14000961
ef2b27ca
1aed136d
153d1ad4
09100277
ff3b070f
fdc70034
20c80043
0256ebb7
0b7d0340
1899ed4c
f1bce31a
e6e9ef67
1c561083
ed31ffdc
ffbd1dcc
0a2f0090
3348f2fa
f532f25c
ec06f1f4
deac2399
d9b40640
f8ac109d
ffc8efdf
29bcea02
f89c1ae4
1227f9ea
efc6eb86
fadbec0b
d75a1b5b
03dc1137
f3ecfc97
eef111c5
eb4ee569
05f30976
eb7bfc4a
fef7039f
1727df58
f0400c86
0937ea4d
1822dda7
1db9017c
fc5efa3b
19d81356
dd8221c7
24b7fee9
14befaad
f3141000
e6040b22
e493f3e4
ef3aff44
f80e0c12
10aa046a
f5ab01f5
fc3f0bcc
f4b2f5db
fb0b00ac
ffe2ff0c
fd48e918
13d4d9cf
f8a5f01f
f49c1421
e71c0f23
06b30e0c
05f104a4
ef511832
1fcbe008
0f03067d
fddedd04
12c0eb9a
e0ad00bc
04d6f682
e3f7178f
0ba017a0
160105af
253eee4e
f683eca6
dab0fd92
fc43f5a8
e18ae6fe
384d13a3
0361f73f
f817ef63
0c7a03db
d7d80af7
207ce94e
0752033e
03891c1a
0a29fdce
16ba1a57
2b80fc0a
f754fd13
da39e22f
00950852
e1410027
d578f66e
ed80ee87
fc900572
f892ec07
0cedf629
199c0f60
e6a7fc41
17cbd15e
e310fff4
2cb6deb6
f70207a0
18f20257
15dd00d5
f7c4f776
1ad4e6a5
fea10a01
ea470fe9
f69f25ab
f37609ce
fcc62d40
f2d5f5c3
10acefb4
f2d5ee3a
02a8ff0a
f228ec93
1be1f21b
fdcd303d
f5a2fcac
ed33f505
d66f1dcd
0747221d
f877267a
eb6214d4
ebdbe4ad
2c38ffe6
19cdf18a
fa770a5f
10aefca8
1fff01d3
0f54f11a
1789021b
ed98f51a
3b92f585
f5830f67
e74703c4
0d4bef98
f6a92115
e8b007c1
f8ceefbf
de8c1c8c
19a4de9c
f9490f2f
f41315cc
0722e8ce
08250163
0326090a
1d11e98c
f795f73c
23701420
d3e712d1
098ef8c1
04ae0d76
2107fa78
fce0240d
f0010ea6
f54e3df0
f5740290
1138d39a
04760a15
f20d0637
10961281
20d311ef
ec79f71a
10f4f367
0feb3040
f9220212
feadfb70
2831075b
e65903ab
01fa1ba9
db35f7b1
03d2ec20
07c80d8d
0609e683
05fddfbb
04ae23ba
0936040c
13a6ead0
f9c61cc2
114efcc0
0dfdff03
e6dff7e5
fb6dd04c
e60007fb
0a5319d5
302109d1
34d9ee2f
c3f3fcd8
454d0e34
21c0155d
002c020a
3fa6f984
05920a80
fbb0bedb
0b270b00
f8a1da0b
0800f842
10c0fe4c
d84ae530
1a610845
da7e0ce8
2be8f982
1446f57b
fbd4f14d
0337e83f
fd11efbc
fb470577
21ee0657
2aac1a5a
256bf10e
09ab083f
1c1f0049
dda1125a
e8f60841
2933ec64
0184f758
07e0e310
fc03eafc
f864d306
dc7d10a5
f994f261
011a1848
0d1df704
1fd41641
043211ee
f5090194
05c110fe
fdcb129a
15d3f8a4
fe8bf714
f581ce35
e8470dfe
fe7d15c9
f933d979
e663f3d0
f89ee4c2
fc6bf6c8
d917da27
f4b7fc3a
2016f2bb
f4def2fa
f442e5c2
059cf5c6
207813dd
20b00639
1d23230b
1845008f
1392155e
04d006f5
0e53fb2b
d870fa99
047ef074
fe7df9d1
fe3704b6
273a1476
f0db0542
0d8507d3
e72acc63
00c7122f
03e70e2a
e51cce2e
fc9a05c4
e79a0a38
05f2ef08
3ab7fcca
1c1c094b
09e2bb39
f930d92e
ddbce395
00660db1
f0230b8a
044b0253
1832ea5c
212ff1a8
1560145c
1e7ef5c6
07221188
1b61e242
1cd50342
12a426cc
104fe85e
f152f293
0f641ebd
005905e4
f21b166a
ee96edcd
f8e5f0a0
16131e30
02e40422
047defde
147deae4
0ab70cb7
f348e9ef
1fd6d604
2c290980
07092b47
e3ef0231
1781035a
ebcae781
fc50e108
f44505e8
12dd1b56
0adbf470
0086f90e
f6ab1a60
efeaec3b
0a7df5e1
0a03e27d
0926e8aa
0863d93e
f78afc59
0ccff635
e5fcf590
22580d7a
042dce95
e6211343
1a681dbc
e7b20c17
041a144a
1685f9fd
f1b2e1bb
ea22f2d0
e658d6ba
11d7f2cf
031f1616
f41bff5c
1263d81a
f1dcf7cf
e41808d8
06c5f515
026af8ed
fcd016dc
0ced0e60
f273faf0
0e87f598
030d039c
f654f6dc
06fdfcd1
0303f7f8
04c31849
08c7ef3c
fe6511ac
f3fa0167
06940a88
09c1eff6
dfe5e6c5
e64ff02b
18f809e8
0d24ee7b
1c2b0134
f4b621fc
02f6006b
f855f4ab
fd871ca3
f17e08da
eab5051a
fc1ef7e0
089fffdc
20fff9e8
e72406d6
22fe1357
f9a82acc
0647ee2b
145e02d8
ff2e1d2d
f935f8e9
05330f75
05981f03
2f69eeb1
f7f5f240
100b1cb4
f6b7effc
ed4808f9
ff5d024b
1600e2c6
f4a4f4bc
0f7802b3
fb7e0159
1c21dd44
dde312b2
11d4ed79
d04df2da
3647165f
13220cd4
201d14bd
02b02e27
e830e66d
298bf7a1
02b3fb25
35660b36
fc420434
d7e1ee09
06d818a7
d80bf93e
06e1ee66
f2c0055d
1459f0da
e0320bed
0aef08ac
03a00c53
ff8708c5
e05114ac
40a5f0b9
e1730b91
0865f804
12300d84
0296f4a0
fefdf9de
fed50b28
0576fea1
149c112f
08f60cfb
f4220b70
04c02714
f99706c9
4162eaed
fda6e137
f3db1339
d53b074b
f882f7e1
f650ceb2
f1a2fe02
0d2ee9ee
099e121b
0a81116d
ea96f83f
fd21f4a2
07e71c6e
eb18e693
efb3f791
f1b4fe31
f4e0f7da
e66cf914
d8ff2e04
fca8fcfc
0153de1b
20240e32
21e60382
f27d0a4e
0e5404a8
1901126e
19811237
fc45027a
ed020e60
0a8916f6
fbddfb1c
f0c5f3c5
fdc01bdf
ec76f1e0
ea9ffa4a
da2d0032
0fa20596
0fdd0e69
067d1e91
23a4eee8
e79af555
1688fb33
f2ed2042
f0171788
ee31f55c
0bf003c5
070f1a1a
224ce23c
fdb8df66
e4d01837
0113043a
f19df5ef
e3db0c37
4da0029f
fcf0fba0
f3ca153a
090c1a16
edfff407
075cfb46
14dfe966
08c21bfa
f317f025
0df8e25f
d9a906f3
ff7f0ddf
0b8e1e46
f3adfbcb
05e41a71
2f3a1ca7
1e0ad3f9
1a9ced77
0f02ecfa
e03f0700
e7ede49d
04c9feef
1604d375
eb500ac7
334f19cb
f42de381
092d10d8
f6c9dac7
00a9e578
3e2a2e90
e53a0890
0e651e86
10e31b5f
d8c80b51
f3d0086d
ea29e2e7
07ef34e8
e04a0f21
fe25f4f7
fa55e291
38a0f685
0eafffd2
1d9bff4d
e12509b5
f6c613ed
f284f3ab
e42d2608
b9a306db
0388e77c
0e0d0b26
e2dff3fd
2223e7f3
083f141a
13311dd1
ffc51cb0
0741df98
fde505ac
1235047c
f777e664
dac5eedb
2460f7b7
f4a6f31d
eedc2346
e3322916
18f10fe1
f90c155d
16c9dac9
f76aea8b
0b50eff2
c602fa36
10b80fd4
19eddeea
0c1cf9a4
068b18b4
241fff12
e70a00c7
ec2cf4cf
fa251677
fe68e28d
1ec3fd49
166504b6
08e6f45a
fa6de644
f716eaa0
dfeaf2e2
12b8ebf5
1081d410
076d030f
19b8dc8a
18a51399
2d911768
1c2a1848
f06e20f5
17aef7a3
f168f900
f2030aee
f4d715f7
ecfdf067
100c1966
ff55053b
06def932
df592b2b
0b032303
ed241cc9
02814f7e
f79feee4
07d607c3
09f3da3b
186ef022
0e3212d4
e7c7054d
fa550aa9
36a20d11
038afca4
1a562326
f045f1ea
17c4f256
3d2be71f
ff01f598
fa2a0195
d7f6ceaa
05e101e2
fc62e6bb
e5c4eb3b
f79d1ac9
0b5317d6
0281f004
092be739
fb49093f
021c1223
1073112a
e51103fd
057206f5
1bc1fa2a
22e10a39
fbc40935
198d28e6
051a06b3
ee5ae9da
136efc20
0984103b
04962435
03d0eb64
198e16da
2932f9f0
24a0f7e8
067907e3
f3a21f0e
10c214a6
0cad140b
d45909fe
02a5022e
069df0b7
08250eeb
04021e38
2b6bf103
1b1afa8e
e68de945
0eefde98
f207fec0
33ab1e21
189b17e8
f7a3f065
f6efe9bd
fa6700e1
12eb0c96
fc97e978
d612fa12
0621fe93
0559f8c7
dedf0635
04f00479
01b5eabb
dd61f9cd
03f0072d
0cba0bbf
1bebefac
0d7221a5
f9a61875
0d1d0526
ec0de64f
e394ff48
189a1d65
18ec1fc4
0fcdd1a7
02f4fa97
d62af8a2
11e1f30b
decff754
1cebf43b
f566f537
ff7a0076
f881f908
ec4ef6b4
e31dfb92
01e3f218
097e1b09
f74a09e7
efb00b50
0ba7d72d
f56febf5
024aed94
2bf20b54
f938d711
fadbf87f
df711174
10ea1b92
06fd179d
0fb60196
fda2f7b9
0afee4ff
efd7fcde
0fe6093f
ff0ce3b0
19c7f367
fc41ff2f
14b0f4c1
2de70b9d
0b8be24a
e4a3e72f
f7edfd51
fc351c40
f752e090
29ba15c0
db1cfa6d
c5d70d71
dc421001
14e708d3
0547e5b0
fe4a04ee
fd9ee715
e33bfe86
fd08f3a9
e596f5d5
e9241e2a
ebe1d4bd
f71309d8
f5e1e157
0c260462
da540be8
e976ea25
1ca5138f
21c8eb41
01871c1f
e4991df3
d57e2134
120d1892
f69c0467
1a5125c9
dc73fcaf
3a71165a
f6dc086c
22e2ebb1
ec55f407
1ff4f6a8
ecc8e152
f8091fd7
e3a9e65f
05731533
cfe5e62e
ffbdfb4c
0b9cf2f4
e83edf68
f4271cc5
f38500c9
e2c70945
fb19f934
f7cdf06a
f2301989
e79be469
096202d8
0f06fd7e
d98c02f9
f1f9038b
078303b9
f4dafad5
2f7fef8f
0616fda3
08c6f6b6
21ebf4e6
ee86f9c7
2ac9d688
1aa208cf
e6b604ca
fd340dc0
e8af25a3
0c94fcff
e88c1b10
01f7f80d
e8d119e2
58cdfe9c
fef9ff0b
0524f72f
1987f8f6
1895067e
02240e07
edcdeec3
f16fedd5
fad3e56f
19113047
06ae211f
1902f8f6
feb1ee51
e13b0e0c
0c270798
01320c0c
ecf11206
01ee0693
d5a209d5
f790f21f
1dbf0bd6
fc62ec0d
1b6ef5c9
0d12d74c
f4ff1ab5
fea6215f
1a7ad690
fdc4fc65
cbee0938
160e0001
e4ab0d3d
f28ff550
fe1bf425
de4cec7e
f32f1414
1c1ff59c
ec080b6e
f34cf9ff
dc03059e
e102091e
f585ff76
e520de13
ed0b2aac
23c5cb05
21080253
1b892459
efee0621
ee651557
e59efb17
ea3cff28
f515f4bf
e929f0e2
f92e109a
ff8e1799
1bec1e17
12a2fd5d
090feaec
050508b1
f3dad905
0627324c
1474ff17
0ba52b76
1eabd916
0584f94d
f14a20cd
fb3adb2b
1b281749
1073f228
1e5b0717
0a6ef855
f681f4da
f64df9cb
ea22d09e
0cc90df8
04fff2c4
f34d235d
eb59ed67
c02cf30e
0ba40dfd
fe2d20c9
359e15bb
e7272210
0104f652
07aa106d
0000345e
011eec4d
167608ff
e5291957
05d9104c
fa411127
e5780656
0aea1be8
0895f2a9
0e3ed7ef
dd44f7f0
f8610cdd
da7ef66a
da55edd4
13f5fd2e
f70a0bb5
09c40771
1767f749
1c34ee3f
0e7a102d
08670ce3
d13506c5
0e46f59d
f1f0ea78
15bbee1a
0b61fe2a
facee1a4
e39d0b42
1fcd0659
e2b5e93c
fbedf451
cf7ef17b
f02c0a6f
f31e02d9
ee02da2a
ef1bfbd3
307ef002
0ade0542
dddf1e3e
f6fbffc3
16f11093
c2a10c21
db10f6ff
02910eba
eb38e947
ea55eaaf
0b2cf71f
f07ae957
e747fb99
011bd163
f1ff05c3
d6d510fd
10f7f062
03ede18f
f2bbf210
f9be1cab
f87ae3bb
ed0bef54
0939eb37
058ff93a
00341439
ff6ceecd
f1c310ac
0a4725ed
fd820cde
d9f5fc7f
007cd120
fa5f0ce6
0ec8ff87
04400897
e96e0b0b
042de54d
f2f810d5
f6962023
f68eec3d
1f7d19cb
17d80769
df9c1b76
0b44fea1
17860257
129806bd
0a8a14f4
e78619a3
d33cf5bc
f5aae7c6
f4b3eec7
e075f64a
0c4efa83
03e21c92
081b08bf
fd04239e
06c300c5
e5452bfd
05f0d704
ff600f8d
18faf254
f4cff895
3b480903
0f1d0d92
f7120553
14793125
d495003c
0f61045a
13233b40
097b0fb1
e928fbfe
f8e70cf0
eddd05d6
06e819d8
0696dc25
02dc0149
ea90083b
012fe82a
069e35d8
2891f5ef
04f5eac3
16ad086d
d4d11256
fa83ffaa
fd01165d
1b880524
1890ed97
0b8deb5f
0da81a92
f18701e7
f02f0d4f
dbf21abf
079ff191
e62f03db
de333697
03c41a41
19b8f46f
089cd665
0cd5fac9
1ae31a83
f95c06d8
053e0fc5
087bc0b4
c72d0e3a
ea2a0c1e
0108f157
02d3e180
0503d804
e46d0a22
1eb1d449
01bd2461
150e0df4
e9d501c0
1169f39b
0ace07f8
f9e01ecf
0cc10cfb
fbbb0495
044a13e8
08cb1139
ff2dff33
107ae8c2
081b2731
d692031f
ebdfe76a
0740118d
df0eeedf
0f200ff4
fc33f747
05a00b93
057d04c9
1ac9131a
e61aeb6f
127aecec
1600118d
fcf20426
138e1062
ec3006ef
2e150d4e
112a1917
f6b3056d
fc07f9fd
e7eceaf1
0a7d0e5b
bd17fcf9
dc9f2134
f69feb35
efde1778
f953e8fd
0e8607ba
db960f7c
17fa18bb
0e3ef1a0
2e260cda
df76fc6e
f367e04c
fcdee927
061efd27
ead804f9
fddd14e8
0f6539af
f7bb1bac
f0d9f7a6
e749e4d0
fc1df532
efbd0ddf
f8c4f1c3
0c400401
12d30667
006a0955
28810d3e
fdad01ad
109b15a6
d60bfae7
0980f3ef
f5373df1
f6630210
12f42a25
db24f08a
132c1750
15d30031
f1330c11
01a2ffab
0582168a
e8b7dd86
1999ff64
0e4c1392
ecf1fd5a
dea70d67
06ca18b5
f829e453
e329ebc7
1c91f015
04900efc
faf1f83f
1d83f886
fd981dc5
04cce187
dc781c75
172130fa
e68a1914
fabd2f58
ee54ff0c
152012b7
300ffef4
e99304d5
08cb0d4f
fc57fc52
023af648
e7c6e871
16d0ed23
e03d08f3
0b91158f
fd5fee33
0d01f36d
0feaeb9e
e70f0e5b
fcbf00f4
e9ca1a9d
09fadcbb
035b043e
d9b214af
fec3f044
12b91d37
028aff4a
049eebe3
007efb80
0d39f3f6
27afcf1b
f6b5e6ca
f1eb0b4d
f15d0c26
30ebf5be
2503e8ed
f0d71912
e85f07bc
08bbe156
009e0b8f
00b7e361
04472550
e4711d9b
fd2e2ad0
dc8c2a35
f6540d2c
e9d7ea40
1a4a1185
143914fd
e0f9255f
0105f15d
0afb0c89
f789edf9
028a1796
f144f7fb
e98720b9
11a7e898
edcfeb98
120a1146
05690c0c
1bfc53ee
e2e215ca
e5affd09
13cb0889
df7d0b08
feccf8f2
108d0535
05d9f76e
02e9f714
fd1dffe3
039015ba
fd79fe86
19defc0f
08350b27
02e3fe78
22c5ffdc
fb60241e
0881efeb
fef6eb34
deadf638
ef0004b8
f8a6e681
1d731d3e
f015f567
20631ebe
082711cc
f0fbf82a
ef5800ed
d80f0b96
f02c2048
ffedf4ee
0213f874
f3be1ab6
0557188d
06c60703
fc851473
1cb106a3
f4611c35
deff31ef
09b0d19e
274321e6
08d4e7e0
15b10eb9
1bc81c59
0d30130e
dadd0c04
f55309c1
24bdf99a
d14627ac
f4e5005f
eb541909
fcef133b
1763fc77
00d3e8a7
1a10e626
1c16f3f0
f9cbf884
cf2703a1
e1b3f137
dc1f1f31
0b02030b
ea2cfb98
eea6f3f5
10bd0a8b
0140ef81
f68feb6c
ec3ff338
1c88fca6
fae60125
fc9decfd
d33cd576
25040488
fb4b3da3
f4f5ef87
0ffb0ad2
f734f5a0
1f06f44c
00060118
f5880ef3
0c811093
f0adfdc0
01a70ade
173809fc
3fe7f25e
1de129a4
dd090686
07fd052f
cdbdea89
e6da13fc
f171f513
4e0bfc8a
276212fa
27901cfd
f2071162
d332f583
f07a0ed5
0164ddff
fdcf02aa
0662e6a2
0a641baa
fa3af1b0
12670a2f
05cd0fc2
104d112f
f64cf4bc
23c5dba1
deae09ec
f87eec40
0391024a
02b8da24
df68f9d5
e505e8b1
e08a0062
15fde19e
09baf054
0bb80020
f56a1e1a
0cfc023f
14ca1df7
fdb21fe2
e96b0a46
e9331c33
21c91fba
0e760637
f478ee94
0927f469
2356154d
0bea070c
02ccd16d
e48818ac
144c03db
fa84fcd6
f2232c5e
fdd4db61
2c4edc26
1539ec37
fa88f3f7
51e4fa48
f2c20c52
168910b3
fb1501de
03130d42
2704ebcc
d9c9f18f
0aa6e8e7
eba814b4
f8b60ec5
10e31060
fdff1c6e
1b02fa78
f399ec07
fad7f8d9
e20bfa51
05220190
f4a6fc82
f6c1fae1
0aa6f37b
063cf7ec
02dceba2
f8b6fbb4
d84ff0b6
1390f7b4
0830f070
fb721cb6
e96c04d9
089fed22
04aae466
c9061729
ffbf0246
11961434
ecd317f2
eb27fb2d
0894f592
052efefb
0a2202c1
fb360cff
1265cd02
0a69f762
f7ce0ad4
f124ef11
2b101853
f60b0c64
f675f5cf
f6240c10
26a6dc91
f0b3f0e4
0bff1b2c
0f51fe5b
cb97f5d3
0d4f0281
f43d153f
1126e8b0
1311f557
e1730e8e
de9c0f32
fd98d730
e339fb0a
24f9f028
0b14d84f
eb3310c1
18e93856
e038136d
0e0bfc7c
0fe015e0
0c38dadc
fabdd7a9
e6be1929
f0bd2d59
04b6d910
f5ba154f
0ce904c1
e2dde042
0f1ff063
05a7f151
03420ee2
0b9f0eaf
f129ec2b
14f709f1
df0de91e
111ee277
fa020c6c
e4bffc3c
fa98fab9
057314c0
e871eabb
e9d10600
16f61892
fc6df629
203df8ec
04bfdcb0
0b25e9cb
e3f40b2e
010806e6
e5720de9
fc8f2f9a
0ac310a4
0dfd042e
1ce00519
f818ee3b
0d3c0a29
12b9f8e5
fd831351
159cda59
fac807dd
0798f0e2
25f7fa72
c5ecff96
021f0545
d47f1078
2458e503
d1642411
1e87d024
23c80018
ebcf1138
f77af79f
f3aa01db
f9f7f973
0b90f40e
237414f3
e34d115c
141219ff
0e3f25f6
0c36f67c
169df5f1
18e31c86
de4e23a1
f48000ac
01910ea0
fa93fe62
0a1fed27
01d3e102
eeab0d21
115bf2f1
1f89fb77
02fef624
d1deed7b
1068ef3a
ca851032
02123482
12e202f4
e836e533
d7e1e51b
107231aa
f67c0dcb
dd20fb86
eb0bfb9b
f66cf087
ee3de29c
f9d70a04
eeb5f228
1295045d
f806ff53
1bf2034c
fa52f2da
cd44f207
e2380b89
0d5314f6
ec3008a8
f9d54336
0fd62f6b
0583dfc7
0e200d8c
fa11fede
fc96f799
08abfbb2
f7542d5c
0efa0bb4
091410e6
fb60e2f7
320aedee
0b3a0eab
ff5e02eb
1122f241
2ac20819
eec9e4fd
b57bdf7c
13650b77
ff400deb
ef57e5c8
ec8d0d70
f7880435
23d70f5b
e50a01d3
0b8efe4d
02630cd7
13e4ed28
f089f846
0f40f937
faff2b4c
1600155b
cf17f0a0
1ff2fd2c
fd5e0586
e4e2fb29
f330125e
fde7003c
000f177b
009a1473
f648f480
fcc5e153
0bb0e3c8
efdff9e5
db1d09f0
f236c63b
f2a6f78f
0c380c2f
107aee09
2302dbb1
267ef7a3
10060165
07e202c4
e79f28dd
0c9ede75
ecc4d9f2
1efc089a
f0f6d77a
072e227f
0c1e0155
092fe625
f87b17c8
136e0756
e83a2a1e
035f2707
037aeb76
fcc7e348
f254e70f
0d64f83a
f451f17c
f206f47d
1d4b05f9
fe0bf4a3
15f3e89f
fc92f284
f4e50229
03f7182c
fc7ee90a
faf9082f
25eef1e5
fbbdefe1
f9a4f497
fd9fe6e9
e2322c51
134b0402
12430251
1741fdc7
0df51c17
06d1078f
fbe41f9e
eb48e9e9
163f009c
ec28f885
f7dff2ef
03a8011f
05f4fe4e
fdfcfd0c
025f12ce
179e1566
f26e0f95
0ae5e38d
11911603
0ed9f75c
09b4f7cc
fa78daa7
1593ec9c
e0c60b65
0d6ef8d5
f8ab05cf
e5b70f24
4bb23614
f497058a
fd29d60b
f9d7e5e7
0d77ebbd
f926f72a
025bd3a7
ed09f39b
0573f00a
f233e560
ee58c181
1a17fde5
182bea1a
fa031d5f
0471f079
ff380636
ede6226f
e408f322
f7261872
ddd5189d
0f481656
fcbdece0
f711e08d
0a90dbf6
fe1af450
046d03c5
c608ecdd
f0d2eda2
fd7fef85
e6c717ab
fff20942
2549f96a
f35d275c
fd76f8e6
1fd2ed4b
f0700c09
1655ee96
f4b90d11
fb3ce33a
e06ed3bc
f65ceb32
0adc05a4
18eaf60f
0b6d1610
e5e20e25
1fd7f326
e6960376
f0a8f403
f3d70bb9
06e9d58f
e9a3eb27
f0702594
f7860097
09412895
0eba1ed1
f536ddff
0cf808c1
eb5ffe47
f8360512
f331e7ac
dd39f6e3
150a1076
dc922030
ea0aec1b
2221ee00
e8201287
fa6515c9
f21b05f3
f63416a9
f726eb3d
0d2e0637
075b1be7
f036f6e5
f3a6eaae
e8560572
0a09f62a
030ee4ba
04fc09cf
21470a2b
fa9e1bcb
cc94f9b5
0b601617
2843090e
ff8e0788
efa0f943
e6c70657
f8440710
ef7f057a
f7d81284
0002e777
1717e119
05acedb3
083e06db
f2c0feee
f26a1444
e2be12c6
f42cca68
170e0cbf
fb2a2e80
18baf22f
040d058a
00a51432
14ebd28a
f41beb6c
110604d0
33911fc8
2927e9fd
ee1a0734
ff5b0f17
fb55021d
f863dc68
0a760ddf
0eadfe52
f809f285
e9db0551
fe23fc84
eaf0f6f2
0490d962
f3e0dc77
ef79dd3c
19a80ade
058ae1b5
f539114b
cd45f486
fd43d8ce
fae21303
d3be0787
122df422
08120e23
e376fdbb
f57218e7
028df28c
f62b2bbc
0e75ff10
113ff2c8
dd49f4c2
2f3bd8dc
d5762ed8
1691251a
228306d3
fcc22946
ed8a149f
0c601498
0f93f87d
d60dd46f
febef13f
fcc9079b
16f8eb8a
f38408dc
05dadcf5
0e900180
158c202d
0241d75f
010a1e4b
f721e7d2
08c3e2a0
f42f009b
db08d7bf
f419e663
ec4def6c
e91511f6
fc8cf7c5
f3211f3a
f0b31051
fc23dd6c
16da1629
efc3e510
2e40ea2a
03911897
f56b0ba5
18e00175
146b1c72
1e3b0db6
18d205a0
0f731a33
052e0a46
0c23fd6a
d10a2ceb
03d008a8
dc29e81c
0184ec3e
20c20350
151b118d
00fcfa31
34cf0824
16310e34
05e5ebdc
20c90adb
fe5001fc
28be0c8d
f1a203e2
34a305cc
02451eb3
05fe25d0
170710b0
e4f129b8
0c2deeb9
ed801b91
fcfb0baf
ee32ff90
f81ed9f2
f37de60b
f97d012c
d8f609c3
f452e444
fe4506e8
e6671e46
132d2155
ee3f0ae5
0954fc7b
f28bc0a7
cb46dcac
ef0919c8
f3c40b7c
c8d92ac2
11fd0696
ef58fd04
186013a3
0976fb8e
43d20299
0a82123e
dfdb01c2
f8d1f614
f1c10c5e
19ebfe37
03400e2d
167002f6
b5631287
e2ce1941
e1000e38
10b2d692
11b9e7b0
e2ccda94
dfc10016
e7a8f2d5
3b6ffd6e
1d9ef261
ff37f4c8
fca51aed
e9321566
faf105dc
16ef0cd7
1fc31c7a
0738c82f
fdf5e6b4
e93c0fbb
0ae1018e
0bf0cdfa
e97bebc4
1706f271
1a8cf4e3
02f9015a
f294bb36
f1f5e7c6
fa64f822
069cd3a7
1821fe0d
f0c6f465
fcd6fa18
f2f81787
f0610deb
f9a911ec
f7c4e95f
0ceeec12
f5ee1702
e4e023cb
f9be025c
f5caf382
f31821ea
fb21037d
d08df1d0
2619f127
df79f937
0efb00ad
e10413f1
f0bff822
fcf9f8a4
004bf38a
06ffc65a
f7e3efdc
ea7ded27
e2f3f6d9
eff8df41
d2a5e447
fd0716ca
1587f42d
ef66d41f
432efaea
03690b7a
f3c5eff7
1724fb3c
03a50fec
e476efba
fec11496
02e90b36
2957f8e7
f3cafab6
2121e9b3
0558f8f9
f02bf11d
0431ec2a
0d53108d
f4a7ca49
102efb7c
0f740735
0a55f762
0699f4ab
fcb8115d
1a6b2db2
e0520789
379c0876
e2040a1f
2d012b2a
f6b1effc
036dfb7a
13a016ca
f75fe154
0855f8d4
bd3fffa0
fe1be424
ed6b0a9d
0059070f
e377e58e
fd78f88e
0171074c
04adf941
112ee5dc
f506db2b
08fdfa53
f4c00848
0189fa54
023adc15
00620895
0389e6f8
f1fe07aa
e7fa0bc4
0eb7f2e6
fe2afc2a
fdaf0118
fa621597
f642eded
02c0ecf7
ffa1ec59
05fc2d6d
0f01f4cf
fe6efa5f
0dd0f26b
2552262b
17b609d2
062d136f
00fcf1dc
e5e402d3
f2a8ef9c
fa3c122b
1e0ffb62
05d30d91
f8dc10e6
183cf20f
062f2690
ffe60c92
0dd5220a
088100bf
13a7e175
f299bb2a
0484f924
ff4ef82d
078be082
0e97ec3e
ecade336
f053faa7
0f80e93e
f815eca1
05280c38
1b2e1b38
dddd0790
0016faf9
e3f804cc
03a90e5a
f30c1860
078ef6c2
08d9e73d
1379e99c
0c74f126
1f7cf64f
f6adf9f4
e45ffcd6
ea8ee853
069e041a
1012f77b
1707ee8c
0cc1dfff
f78df73f
192b154f
ec12d769
23dd03b5
0f9c0599
29e62301
cb03c183
fed311d1
efd727d7
02bae901
fad6dff1
05f3085c
f69cec09
d7a9d973
f12bf653
03f140d8
f3061130
0381d581
152ce0ec
0f49fcb6
fe86fbd6
fec2e722
21320b7d
18f7f919
09ae0634
fb28079d
0226f6a3
1616123e
f056e8a8
04ab15b6
f126ed9b
ef5b0e7a
24370487
fbe204cf
eddf11df
e0b019fd
1aa61c88
e4780f07
ea3af4a8
12a80726
edaf011f
067c15d0
dcb9f071
1eabd992
fb1b0992
0140f301
03b801ed
19ad17fb
cae1d901
fe46eeae
0479329e
041ee3f8
09f90706
04521640
0047f0d2
fb910e43
c912f297
1817fcb5
31bffea9
d07debde
f9dcf4de
c60727b3
db9efdd9
f279f880
f2eef4fe
e009182c
f4520a64
ebabf1e7
049d09d2
f047114e
0046190d
edb1e13e
0ace0558
2228efe2
c77f03fb
f458f05c
0f28fe68
227c1e22
058b187e
f394ed31
00b00c5d
1684ec8b
ed4af9b0
d8770cec
15b7fb52
2426fd64
ecae0084
fcb422a9
083bfbe2
f1db183c
1548fda0
04be200e
ed93e2aa
03780d89
1c3e0f2c
edd8e2f1
fddb1067
2502e48b
fadd1d49
0507f50e
ed55f6ba
dec6f3bd
ec8de3b7
1aeef82f
08cdfd69
1a94e65c
26fc0bce
0369f20d
1a32f318
f2a80885
2819fc37
1193f718
05fc0655
0a8beb47
325d1a96
fcc323f4
0f8a1a65
1f27fb78
0fe5fef9
0b49e2a8
f78df5ee
fb7be89d
0c460510
e12ce8aa
12c01524
e327fc22
f5e6021f
e2f20a7a
dc47f800
0952f74a
0d700d3a
f62d21b7
c1091fdd
03b5ea02
0115077d
106f38b2
0c8d01fa
310af6bf
0fb907b3
fe28f1af
0cbb2726
0f551c54
fa9c125a
13d60e9b
096ee897
328b01fe
eba1c185
2355fb4a
212f0b4f
f6b52af3
f5f90eda
fc43cd7b
f95aef28
f131e83a
eb5be444
ff8d1326
eb79e86a
14e81013
f8ecff73
e99d0752
edbd0c60
d24e26a1
f9e219cd
2eff1ff4
26400041
2658f7ec
fe85f389
e801bb35
e1c6ffdc
fa2ce3be
dc9cffaf
0e001742
00f710ff
170c4251
04c52b2a
02cd0249
f45bee1c
f5a203f4
ee991723
0d9c1ed1
ee2fd307
fbe0d241
295c101a
053001d5
eabc05a2
fa4e27a4
01c0f7cc
fdd6fefb
2394f89d
e0fd054c
1441cedd
05cce4e9
ecdafde3
f373f4aa
0cf50a3a
e8280d4a
184612ef
12a3eeaf
0b682d29
1672ea01
0bca1784
39911fba
f6890fcf
0b1dfb2d
f98edd2d
0b6cf512
1606fa33
e6a81536
f66c027b
11a9ea8a
00bf01a1
0f17f3f7
d41bfe2d
f87dfbbe
fac60071
eaef23fa
e8580d2b
f3a6ed7d
0234f7d0
0010ffec
073cda79
e9ac0a4f
05270e6c
1061e804
d202e64f
095df544
13a103f4
f30af0ff
06ccf1c3
21a91786
1ab51d06
14081c4a
030ffc48
d6aff87a
04441f3c
eb530619
1c6efe1e
f779ede8
038dfd7e
e3820996
1f100aa4
fb14f75e
ff06f602
f6610f81
21ab15c4
2c810880
1145df12
ef8adbfd
19770484
4b1c19e1
18d7da0c
1e250548
1640eb7c
138ee590
1d2bfd37
0792edca
0bb53a0c
f4cff709
078316e2
e8c810c6
04950cfa
fb2b0447
08ed0171
fc0415c0
fa8d1d22
127a304f
09d3c13d
19f9ecb8
fabf0168
d0eae9be
d1fc1d3d
fa5cfc8c
1754e3b8
fd0b060c
1f15ccf5
f36fed2e
ed85f5a5
018f186c
0e5e2522
16631e06
f57cfd41
214afd63
1d0036eb
fa4e002d
0b2bf7bd
ee2ef41f
f218035f
0318f787
f194dfaa
f7f20857
1bf80ffa
1c3403b7
f8b125ee
204dd872
fab006a1
24c7e4c0
0e3a1ad0
23b6fdd0
17c007c0
eeec226a
fc4af0f3
fdca055e
e2ece644
0588f818
0c5fe227
f4a30ad5
fd29fada
e5ecf5b3
0bd3f4cb
ea980652
0310070c
e869105e
dbee0bcd
f24ae317
e1290658
09e20038
05981292
244d118e
0761d25d
2be0ff90
0fb3f498
0c8a130a
dfeaf567
f2291bb8
22e9ffcb
0a60f7f1
f761fedc
25db3dea
043aebf0
f6dd1372
e9a319c0
1e0d0630
022b05bc
088de11a
24ddeaee
00a3024a
0d5af16c
1cd5067f
e0310159
f1cb3367
fb432132
1bc50301
02bc0d65
f075e3af
03d6fb1d
fabde5a9
c874285a
04ebf20b
eb750d87
fd74eec6
135c28cc
dc26fd67
0b14f3ee
f22de048
05381f9d
250fdb27
169de79d
f504f6ce
f820236e
0da9dfc1
04fbf10e
ffacffd3
e52d1025
1e88f5ce
e251ea72
ef24fbf0
22fbf1af
171bf5ab
e8a0f5d0
fdb4f22d
e7b907df
eec40790
1dff0e5e
f84f0dd8
05f1fc98
f74af9be
ff6cf7df
e8b3da2f
13e90e38
20de10ed
1c5610a7
1d91d71d
09490312
15addc53
fb74f4ad
18d81416
12440661
0f201b55
fcee0b58
06b61134
0e2c216f
ec2d13a8
002d0ad8
fae7ff41
c0a11d39
eda00691
02130de7
dcf009ee
281a0960
ecf7e258
fde7084c
f365206b
ea6612ee
fdce045d
0ce41811
f2080c47
fe671d5a
194ffa1d
f784275e
ed2ce964
2b96f9bf
e2bb25e4
e0d004bc
fe59107f
f68b4e36
0025f0be
0d7a1b57
07a7253e
f75df596
f3dce4aa
fe75e88f
08aa0160
05f7ffd7
faf70949
0f46ebdb
fa04e93a
e2ec0a79
fea50283
1c47f96d
ef90ede4
1847f13b
e840210b
03951134
e996fd4b
03f7e0ee
0fd810f9
08d8eb6f
028a007a
f53f1baa
2a38e3ae
e4620675
153032f7
1c760a30
fe9f08f5
e567fd8c
0bfe1e4b
c6550ffe
f0d70b90
f617e602
