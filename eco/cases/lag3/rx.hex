01b109de
1aaaf396
ebef072c
1a3de36e
f1760504
04f00a7c
efa7e700
ef10f89b
0986e82f
12ed1a65
1a0aef9f
f96d0ae5
0bd2f79d
f729ffe7
109af6a2
f967f134
f12a094e
1d4c0cdd
2b2a1608
f6bcfe98
f4e0f732
08b72955
361605af
e53a0a9d
195ec32b
f744fc31
087a1e8b
16ef02bd
eef40ddf
d45b13f8
0638c70f
f9ad023a
e4c8e8c5
f41110fd
14ef2430
1790d43e
22950795
42b9f833
df5fe4a1
eacf2ed9
fba3fda7
0051d5b1
1fe9ffde
db322458
1bcd2351
024e1b05
1c93e2e5
fc721066
f142fe2d
cf7f008a
ea70cff1
fa6aed61
ca44f16c
e491fa09
132904e1
f2cee899
fb710160
f02bfacd
f35a2100
d35afeb1
ff26f053
18261dc8
28ff00e6
0761f9c4
e817f5d4
e27c0033
f15dfb62
0fbbeb17
0df3fc63
1b8ce76e
1a950a62
ef8e1297
f57ed921
d828ec98
f5210f03
f1751ea6
e7a1fcf6
0fad070a
0b6d1973
0aace304
2906f63a
0b2016ad
fd80f9ab
fa68f794
2d66e9a2
0d58e173
15b4f138
28e006c0
f781fab9
ff3f2cac
e8c4feab
fe5313ba
f139f079
eaa81d76
e76213a9
027bf3eb
e8f0f013
f9ede1fe
050b033e
3548ec37
fb390e22
2b79fbc2
1629ebc4
fc1e15e4
fe920582
025ef47a
ced12295
fa1ff250
e5ea1c91
f8c7f0af
0c95fde7
0c3907f8
2750c8f3
0d04e090
e16d1f6a
20e3ef7a
1698ed7b
01e2dae1
2581240a
004e08a2
0410eaf7
f269e7f0
f295df35
00aee56c
e482f87b
16b5fe2a
25f7e00e
fddd02bc
3819f5b4
fcfa0f0e
22e90271
1cc51d28
032703ad
164a20a2
ea0d068d
09a801f3
f613f714
ed2b07ab
2c7c144a
0665d77f
0e7afe9a
fc2edf63
e05326b8
0e3dd5e6
dc20e5f9
0b6fcecc
15450cf5
10e3f6c9
2d200bd4
0bcfec00
122e1139
11970a32
ee581e91
1e9f1962
d3dae891
079206b3
159601b3
f4b50e7c
e9b7054a
13f1f4c5
033bef7f
f97af39e
ee15f410
dd1de449
1034183c
0092f5b3
eb0b0d56
2e3ef7bd
1008231f
e91a138c
c9951b1e
1777dc75
1c252be5
fd6d0e13
d9ccfd42
fab0e98e
27a2dd1d
fff6e9bf
19d4d7d5
0d360ce6
3c34ef14
f9c3134b
e303dd91
0138fd76
e9ceeb1d
2b7ede1c
df37fd63
06ec118e
046fe730
ece8fce6
0a1619f3
fa62f218
df2bde3e
0a45d6d0
1fd1fe52
0c6f11cb
fce50a05
1b55f38c
0a68f844
df71fbee
ff231e89
f788e3ce
0015fff7
f2f9edd8
0245e2d1
1711ea38
f998e2a6
15b2ed4d
06a10037
e6140161
fa39153f
f2c2ffec
e4eb21fd
fe2d0e4e
fd271162
eb930ff0
f271fdfb
0b5ceb63
17e1fc53
fa6ce40b
01b3dbeb
0aa1f4be
00fc0572
0f0100f2
f497de44
0efc031d
f600017e
f05a1484
fe6cea6f
fe4c05b2
190b1313
0032e1eb
ee041993
f0f1e4a2
fdf8e923
edd60be7
ec0f27d0
f31ef442
e13714e0
21e40174
0ee31a89
0fe1e1ed
23e1f66d
e194fed2
1767d901
f84312cc
0cd8f99f
e896fef6
fd37e14b
3e10081d
e2f2e481
eb69ec57
1e0b0a3b
faa3e89b
04b11ddb
e9cdfd85
07192242
02e80a99
e09e042f
0d56f834
e4d92c52
f9db1a5e
fd01f5b9
188dfb6e
0a9a274d
eb9001b5
e897e98c
ec42328c
13870292
dd37dcf2
f0a203fb
1c080603
aeeef047
f6f9f064
28ac093d
de97d5cb
14ba107e
1a18e13f
f9ef0643
0021f8b2
f94df361
e4d3d1f8
2f28fd48
0324ce14
0355f178
f048156d
f4c2064f
011ef798
081815b0
11f60bd7
f0120ae2
15cc0c93
1c970254
0b9214b4
dbe60c3d
d9ed2190
046ef066
156ff38a
0ab0d287
2b870583
06eb0b00
e801033b
06eadbfa
0552d83d
238204ad
0a83fe78
e727ffad
f4891cb7
164c0560
0332f177
fffdfedf
132ef3e5
136e2553
278f02df
f8e5f8a0
f6cf00d1
dd94cd26
f0abf277
06def434
0160fd6e
1e2c1bfe
e6a80c6f
dac91a4c
001410e6
0496e467
03d605fe
ebb2f946
eea4edfa
11b5fff5
1714f0f3
f699e777
33101b97
e84f0a1e
0ce915fe
343b0a26
1096df63
0dddf2e2
f7a5022b
1401f09e
1fb1f934
fdfee960
ee13e5c4
e24aed9f
e7811e2f
11af107f
019316a2
deeafee3
157eed0c
0661fd1a
0644ff79
02cbfa32
01fb1339
eda3d6e5
16bffe9e
edb41348
ef8506d6
fe0417a8
091e0613
090bf5d3
f8c1ed5e
18b7f2d2
2a95de38
057ade82
dbac093e
eb22184c
066cf446
f60400b2
e3e4f541
f877fe86
db8bf6d1
f9ee03cf
a6950fff
0a371d37
03e70bec
1b83fc6f
00c30254
0e9ab712
122df2ec
e77cfaa7
1d48e0ef
dfc51a3e
234e2066
01570175
f73dded7
070b1af5
107d1b3c
0f51faf2
248a302e
0031e793
078cdefa
eeb7fb27
1501263e
ffabf3f2
07b80efd
e5612a42
fa94096a
056c037a
34f9e13f
1a2b14fc
35f5e2f2
172e097f
039c1c49
048f299e
0693155b
ea6d16be
faffed50
080e119f
2b5ff9b3
e316fb97
fe45fa53
13ff07c4
07d1f32d
0c9f0e5f
1ddee8a6
1d530c2b
1e7907db
fe34e8e6
02bbefd9
f2870239
ed3c008b
14ce031e
e912fb79
140bf927
15771f5c
134df024
ef5a1f1b
03c2f502
ed33bee8
fc4c17b1
dd4cead4
1d6ae4c7
015e0322
d44a0d5e
f54303b1
2246ec54
31661757
0b9f15df
003e13b0
0b16fd37
feb11b83
fb90fba1
df6a0b2f
0e7cc544
e8df1dea
251d272f
e351f62e
f3d12755
1675f360
e3b4f9d5
1942e4f2
ee1c399a
06dc0f5c
ff1d1b0a
0784ff8b
f5edfa9e
fa5eefb9
2a41eb36
f385dccf
396efbbf
e9c4141c
03b90a26
00a8f2d7
e6e6f607
014c10d1
f2710243
00f7dccd
30f00d1c
f99b05fa
fe0e0d98
fa762307
06ac13d7
23cb0d7e
feb6fdea
185c077c
f3a80ff0
f129061b
f432d150
03f104d1
2f110cf2
02b3d843
24f6dde3
07d00273
dbff0e11
291bedb9
fcc1f44a
2e3c1dc2
0c740790
c0012b2e
058bbeb8
11a60d36
e2a3fb07
faab1cd9
0b6518fe
df3bfaa5
08b7f350
d0ff173f
f7b002b9
db0621ad
278810fe
134a02da
093ae06e
1407e3b9
0f8504c9
f588ee34
203fe3fb
f43f1307
0ce8f8cd
f46b0176
0535f947
f2f7d0a8
eefc2675
da6dff98
1e000c81
ea2af194
11c0fc8a
0538f35d
0ae3b768
1ef04e8d
df3ef9d7
fa12f26c
fc882f2c
d426047a
1af9046d
f27f01d2
15facd5f
e52bd71b
fedd0987
146fe19a
ddb40869
0b83fa74
187a060c
2473e8cb
171ff782
1a44ed6a
ea0e0221
4b140aec
1a5e1435
dc4fffc7
f0b3fa6d
d425f489
e81813a1
1d1bf1a9
e4201428
e251059e
189a094d
181b13b9
03e2fb2b
0e1a0e31
ee18123f
06e5f258
f1df143f
ffcaf625
fa16f4cb
0579e3a2
055f04ee
22f1fcb4
0d5515d6
0481f1df
07be0a6c
07c117dd
ecc01341
00fd0115
0540f803
e7761467
1453fbf6
f6dc1fce
ecdbedc3
eee1f595
0e12f65f
117d1cf6
1b3f196c
eda4eb1f
0aaff04b
078ef580
245ee9da
f5c60630
235f03e2
1d8fdaea
122e202b
1c05da20
dc1dfe73
04120952
06a5d879
fea7f496
fdf1f5a9
1e7d15ba
eb11efb7
137d1f7c
e2100c93
db8f0293
1289060a
fd060246
e95cc37c
21ec0514
fd180dfd
20c826f2
eb3a332b
fce40319
0091f0e6
07a5e60d
1ccaec10
0461fc06
0b13d8df
f437e22b
e8d8ef1b
f268eef0
008be77b
106c1874
0af2ff66
00a20d37
ce0914ec
1425cc1e
eed0cd36
01d60c10
ecf5f2bc
1583fb00
fb4d0def
fdccfc1c
f2ca1cd7
f631edb6
db372338
0c5511c9
0aa01db5
0e9dfd86
ffaaf1dd
f591e57b
0969dfa4
e9471301
f1a0fcfe
e6bb1977
f9d3fb63
fa52f437
028903d9
1e620133
079b20a2
eda6152d
eaf5fd97
0467f7d8
eddd1956
02b40501
0a94080b
21391efc
1a32ff0d
2e4c1078
f4560e71
ee27fe53
ee26169f
e93feaab
f85000ef
0ef41841
f4df2558
f9c9f4b0
1742cfd3
def32dc9
cd15f9b8
09c3f805
0fc80dd9
211218f1
05abe64e
f9a3eeaf
fd4b2d5f
f4211a48
fbb51066
e3660ba8
071f075b
00840111
093aefa6
016826d0
f65b14a4
fd45f0a0
e7b30101
04651751
fdb90abf
15afdc12
e198106d
bfa0ec2f
ed6613a6
d851024e
faa3e9ef
2b812657
ddaaf857
fd6cf40c
f60a01bb
dfa7fb3c
01d81363
196a2451
eeb7e22f
f766025f
fcb5e86b
d68cb7fa
0e16029d
0a7207dd
03b312b4
edafd20d
e45018e5
f60105a2
e6240f2d
fd220b1b
2b0af760
291aebf5
fe4df830
0bdd026b
e73bf9ed
fd24fc38
2a5c339b
11d5fb70
27b907e2
315fdf0f
105411df
15dfe55d
08c6fe50
180bf082
263bfcbb
f5800326
fcca031e
090ee437
dab0e9d1
1402e73b
034b10f7
0045ec4f
f62808ba
033a1e96
f8fa01df
2456f87d
fbff064f
0198deb3
0becefc6
1563e2e3
2e6c27ac
07dffd15
e93bd2a4
e5cef3ac
0c29df8b
0094dfb9
f83f0ff4
1b68f132
f7a105f6
e49ddb45
d44f210c
0963eff4
3037eb50
07e9fb53
d314e510
d1d3f2bf
f45be9af
1bdc0a9d
f979febe
1f5ff5f1
15c5edc1
cfa80453
eb32fb35
e92a0083
0eed08af
1539f7af
f69a02ea
1f5b075b
f5a51095
ec44f243
0c6a08c5
277d03c0
1b2438ac
14fe0c86
fe63ffd6
ebe4fa3e
0f90e5b5
1023f71d
ff0ffdeb
f09edeaa
df9100f6
f7d8f66d
0886e987
0267fed5
131efe2b
e8f4ee6c
27890229
ef741651
f712f1a2
01b3f6e0
e97aeda3
eaf20120
0d1113ab
0a0fe398
0660f0a7
086e1012
d2d8fd47
f4bcd360
fb1ef6ab
0843f951
f6fbeb0b
e2202a46
1dd5ef68
0eb6e440
d7d616cb
f4bc012c
f066fa07
0fc7ea19
fc82fdba
e5cc0383
f167f19d
f9d9ddb9
fc6706db
01b5f4ae
e93bd025
02b40768
f7ba1e15
05dff711
0e2c22aa
fc700bea
f46ffb4e
0ffe0baf
ed400766
056ff28d
1dc1f45a
020ae2bb
138bfb7a
01f8e86f
fd260f5c
e146fd2e
0b9b18b2
efe9f141
0990d8f7
f4faec83
21db0c98
0594f940
103cf0e7
f8c8ec1f
0cde01ae
1312f925
0da700ae
0c2ce9d0
e16bfdb2
0f660fdb
09baea26
fe771961
e4ad02eb
2400f64f
1d7a2cb6
d44d12fb
eea0e095
05850ee5
dd29dfbd
f70300d2
ff190b0c
ee96f3fc
f524f68b
1148fccd
01a8f3c2
f5e5e54e
e2310626
006901ef
0a8efe66
f2201161
df631220
017ef215
df081447
2370122c
e1101805
e2f8ea39
0797ec5f
093adeaf
eb640893
e3b6e2ae
13d413fd
002d11be
08bdf8f5
f628fba9
db77f112
0f8cefa1
fc15e605
f2991fe0
20550b80
21950d70
f749e20f
123512c4
11a1f954
09dafd71
0cac2b97
0b4f00fd
ee03301c
fb90e827
f7cf0c98
e54cf431
0deefeba
ebc4fcf7
1ea8117d
e8efff09
16821841
09370eab
f2942d7a
26d90317
fcf40563
e00a14ab
f539fb61
07070010
108b0962
e068fdd8
254fffad
f53dffc1
159e10a5
fc7eff83
f8f2ed67
e58208da
00cfec89
23100853
ee13f48c
e49308a4
f57303f3
2ceeea26
ef66f3c5
ebf9121e
0ba2042e
1408eac7
ef0d0f89
eff9e2b1
0576fbe5
051e0025
fa43f96b
f6aa121a
bd27e2ef
08d307ae
ec11f9f4
101af72a
143e1448
fa550051
1823fce3
facb02a8
06600cfa
e7910936
202d1020
fdb40e1d
28030a5c
ef93dc58
de7bfb6f
062f01b6
fb101af4
1892efdd
01b02fe6
e4ed092c
f574e299
de1eeb2b
eb8205ed
0a78f3d8
f0b3ed50
02cdecb7
f594f928
24891ca8
fa7a2975
15e7e0c0
02e6f4d6
03e2ff25
f6ad01b7
f746e517
fad106db
de93fe93
14fb1c15
c77b0a2c
f62dfef2
06d813c8
2ff81fb2
245a064e
f419efba
f028be15
012b29ef
f901196e
114a13cb
0d99f9ad
0090fcad
f0430202
0de413db
0d9fe938
1e792284
e8c3f1f2
d9afff29
0cb100f0
fef6f2f1
160fd378
d656fdc7
0ce3d17c
dcb01a97
faafe8ef
136a140d
012cf599
f3e62756
f1c2f919
f932e544
d47617fd
11b01344
f37dea1f
277104a7
0e4c0b62
0cab137c
eec9010c
f5c703ce
11a9f53d
f11614e3
fe5eff17
e9dd0bb8
b93bfbb6
f9680d14
1b5dffdb
020516c0
e8a8fe35
fa26eb45
1e51f545
3b681331
e4f00364
f3ed12f6
0d271d96
ec48f646
0313144b
e83f0a92
0f64e32a
1d6ef8fd
eb4bfa8b
d60ce0ee
e87e0f16
fa7a211d
e52603ce
f7ee1ea9
dbe22209
1b53f4e6
2366f920
da0dea55
f579fd1e
