c637bf19
0145055a
f47ff090
dcc93cc1
3853c7c6
3620f774
204a0662
b141fa78
0a590604
0644242e
20320419
dc6b0d81
f3463ea3
360af011
2205eca7
32801e1c
fedcd541
f6d41451
1cd40f98
de906469
2ce4e6eb
e2ac103c
2656dc7d
23551cf1
aae4096c
ec70eb1e
c155371a
2ccb0916
1009f7ab
163a3bb5
05370e0e
28d3fec2
ff0bed68
e531138a
4b212972
2ea2eb09
2b42d57d
31e3e485
b906f300
1bc70b79
040406cf
341f2a94
1034f212
1927f35f
ef910088
f52fdc73
db70cd09
ee73070a
03e9d89b
e6dadbcd
f6cbc5dd
e2e6eca0
edd81f7b
1af41bbe
dba52499
198c002c
0242e8cd
0c172050
d49bfe34
e5f9f398
f0a902b2
c6f20a80
2cb51aef
1896d851
ceb9d265
fba5d1d2
fe91078a
14ebf3fe
cbd91934
df6d1ab7
25e1183b
35e9fab5
225fe5ac
00193220
1603ebb9
ec700278
d03f0814
ef491fa1
f2b11d2e
15c40443
0a4df3a4
daf0d9cd
d187d682
c36de52a
fd24dc0e
d0783082
0616eb19
092c1590
2c770b53
25a6df14
03e214a6
1547db27
ea80183a
feb10c53
17b023a9
f33ad793
0be8fd5d
1a34fa27
14331c95
e920e73d
ecc3131f
f6d7101f
c49b064c
0fca14e2
1ba600a7
05e9c391
e04fd49d
f94d0b07
0184dd4f
dec80dca
ecbe19d3
e9d2fdd2
e16d0d6c
e286f7b3
f267e103
f73ae2cc
f98dedc0
0b191a78
0569f51e
baadea46
12c618cc
f72c0c6b
1a43e4a6
2b1508dc
05ebd5a1
08502187
f0dbf436
2330e814
d084ce93
23c031d0
f290e609
fdb9ccd0
3406eb25
0bcc1b94
0c2ad68e
f746eab1
db950714
edef1ebb
f281fd5d
cefcffd6
2a3906b8
0d3b3465
29eefa11
2e3e2428
0fe3073c
22f92ef2
020d0253
1d733c7a
0277caa0
4286ddfc
0ce1f146
166a1c2d
0f4a0cbc
eb6e63e9
03981826
3d750e4b
0294b6af
de9c0ecb
dd820aa3
365ce70f
1074d599
0ed9ee9b
b101f7e8
2e1d066e
d845e82c
1bde0173
e2b00eb8
220ddc12
fb55252c
c097ff14
d824bbbd
e04025f0
25d711e0
955bf73a
02381842
39ec25f6
1cde0d06
3006f433
fa8a036b
1e51f069
d58adafc
23662964
f142f393
0c59063b
fcfede24
3f2bd10d
48892404
333df6a1
0e80d35d
2ad41f62
2653f9f9
dbc7ec42
3055da29
0afc170c
132f5add
12d8f708
fdfee453
f216f84f
388212af
ec0af70e
0f11e2e6
e2a92cbc
05cb198a
28500535
e73aef8b
03a4e53b
2cfef5c0
f343f103
d0351ad0
c29623cd
fb3dee46
211a134f
0811f280
06350304
51cff883
f3e9d5d5
17ecfd9f
e51c04eb
f292e60d
0598f398
e724ff65
040f2950
ff92bd32
d556135e
9ba2f257
254329b9
df0bf176
ebd61749
0169ecd2
e742cfb5
f69515a3
fd011838
d5bce1b7
ffca0d59
e6bb0bb2
e2f11a9c
f421e54d
0e3006c3
ed3236bf
d525ffdc
ea48e12b
5854fe62
e8cd1d62
29dcd2da
fa06e68d
fce1134e
e301009b
201af3e6
fb65d4da
2ec1f309
b74cfe6f
c832f1d2
1533ecdd
c824031c
fa940719
a3b6ff2a
0546164e
3ba0e0ee
04b310c0
14f72ae2
5b67fa46
185f2ac9
f6f1feb8
18aff8cf
00dc0cdf
fb3bfa46
e933e8d6
f1e118d8
21d913c3
ae6c055f
2989d885
cdcbda02
f87a0d2a
e9d7caa3
23d412b5
ffcee787
9d30fd4e
f7191fdb
c65aeca8
18641231
f5d23220
26981886
25260319
0b5d0f44
21b4bb4f
f440f356
1495f08a
eec8e553
fc9ff488
1ab31cd8
1df5c1fe
c95f2290
02952086
cf994010
f1581f49
07f61c23
201cdd1f
1efa0322
d5e94de9
fdbcd642
2762f62a
491521a4
1af2da06
1454ebc5
38970882
000de390
e5fff32e
0fbeeb16
d5b60749
d35508a4
136e0abe
f5751a09
267c07c0
097cb317
110f0f7b
061fe900
c5460597
019215fe
1aa40666
d870e9c0
f1aa1922
fc46d5fa
f4be086b
0d3e25f9
2e2a0cd9
ced302ee
23fd09bf
11cb42d3
03e31358
e55cf2d5
201eedf1
06d002da
3919f984
e83b2a97
eac616db
00c1f550
ed60ec18
f27b0fd1
089912e4
e0d014ca
e16b1cb2
e5a404ba
edae0c97
efaf0e45
26bc2a78
17900186
d2a3fe41
f5df1154
c1b91e79
0633066a
135cdeef
028d0d02
f36e32b2
fbeee5be
e7f711e0
130ffafe
dfacfa29
13cfe173
dc760e58
057416a5
1b38e705
02952af0
e8d4f566
ed25d88b
17c90a51
ede2294a
027ceacd
191b0258
18d618e8
edd0eecf
0ef1012e
0467ed8c
222923b6
35fc080a
24a6efd0
f57c005f
18adf5ec
e40bed1a
e271ec8c
375f2adc
e82e0680
ea77242a
25e8ca2d
de0efefd
d22afe49
0badd512
04eb2cc4
efefcf05
df3d1d87
1402e0ff
08a03723
14951b07
050cd42f
16c0d3b9
45d11581
fd79fe03
1045d385
080a2a99
f927c0d8
e77cd480
e4a40c7d
0a10eb0a
d971171a
ffa6d200
cc9ff6b7
e6ac089f
131b2e26
e64d2542
10840fdc
fb381cac
cea1fc7c
f146f8d0
e06aef45
fc9ff4b8
fa10db68
d67e000b
17fa0e73
2f54d231
e80fe4c8
cbe216cf
fdb4067a
132606fb
0932f153
df31cda8
e6730d3d
36b6e938
d86c2608
e56bddf5
2f0af48a
0885fbba
edf9f7b3
2db933cf
f729f45d
2e192c60
fc1af979
1f26cf9a
eb85e033
fed62461
0440d475
db33bb8d
213be213
fba3ecaf
0fffeb2f
d54d07b1
fba9eca6
f696226d
2e1de1ff
ccfafa7f
e6ab1a39
f988e48d
fafbec07
dfbf0013
26bf114c
1df7e85d
08244358
d81c1021
fac6d63d
b82e1d4e
f9dee285
12391466
1bb3238b
e4761b3c
f1e73c23
249eeaee
edceeb58
289de80a
b6f126f7
ef28d8f4
c303ecf9
1c691472
1889f89b
de12eb96
3a7a2db2
c62212cf
f3c420a1
dd5d031a
efad5adb
e3e6040b
e56b2fd3
f27122c2
cd75f2b7
19b41aaa
fc7cefde
177bff57
2ae3f271
17a21182
e12f532d
d412e363
998a0aba
195cbf20
29430e1f
f2f5d6f6
0d12097a
1fb5e18b
eb340fee
1fbb09e1
34ba1038
e5e31ae1
ff63d8e1
2129f558
d6ccf53f
3459f880
e3c81767
faf220ae
2b22411a
ff39e248
1ff7194e
cb5f23a5
e0331a83
1b0af689
f67e0d95
17bfe73c
f6721204
0a411b4b
0c32fdbe
0b891a92
f9b7ea54
06fd08fc
15990030
f3e7e19f
2739c1d1
d2af2c6d
15d804d8
f1da03c3
1f01eff8
f6ce2546
1e6c12d0
214cf0d5
cf7226fe
f7ed0bca
24310d30
ec701169
ce2a00ae
f656193d
20d1d8f5
08e8e15a
1000e0fb
b1f6047d
3d69f38d
1491cc11
b813ffb8
f401f31d
1e3fd255
f47cbdb9
faea0fc2
10fedbec
f1b6f1e8
0adbfd0a
f912f083
88c70d52
feb82beb
f4b2daf9
e2971a9e
1c441f07
fb72cacc
127a5674
f4132e22
e722dcaa
e3aadda8
0560e96c
007dc149
3dee0ff3
c8e9c586
e2b5ca67
e6aeecaf
1b02e9f9
096a71c8
e32f2094
f659fdaa
efe8dddb
e55ee059
05e923ae
eadd22c7
ebf207e3
de92db3b
04d91714
32f71810
236bf3fe
fe1f1b57
164ff8d6
f68ee48d
2b7be15d
cf70178e
0ef5292f
e0a20b08
ef45f9ae
f597efcd
f1631582
044b0f52
ef474e95
d8b514f0
087afa8f
10b74277
fa80f97d
efbf2d9e
06a5e033
e390118a
0052018b
ee861722
c15112ac
4f131a6f
dcb3f916
3b50f1d0
0738e132
11223f3c
f57c0e58
15e2d886
14d333fa
024be4e6
0ec4c543
e563d997
c050dc34
df511925
d6ac2670
1271bc01
fea822f7
1a31ee4e
22280a9b
0aa1f7c1
27abe7b7
ecd99bff
0991140f
eea22353
fb31cca3
cd3112ac
fd27edc2
258228b5
ec890297
f663196d
23a2f4ec
cf0115be
d44e0aaa
f4d7135d
f3d60a48
047d1468
034ae5ab
dde50999
fab4d751
00f609c0
f68a04a9
05be0915
d6faf00c
305a35da
d97fd94d
26cd0e9d
2a222c24
e47ae8a0
224ef928
04cad886
55f7f509
c08d26ff
1211ee5f
3cd1108a
0c53f064
f507e93b
dab828aa
fe9bd687
fe5743c6
de970bd2
26dfb677
f1d0fb32
0192e411
0e16217c
079e0426
f0303441
fa2df3af
e1a6d26c
053ed97f
e93bffa8
fa37e65f
3566d6c0
fbaa1eb2
156ccc6e
0346cb75
e504119d
1130126f
f1bad870
229efaf0
2ad2ded0
d39f0005
2a4ddfb1
12120c77
0d27eb77
e13b3453
e88ee43b
15f0ecc3
02630382
35bccad2
0ac01718
22300241
148d0861
0f72ea56
2272e10a
eea46185
faf00e4f
1f79e82a
0243eeee
208708e0
08d0ff4b
028f1af7
1f140e39
d36411aa
fa7befd6
15c0de07
db8d0007
1396105e
21ff1cd8
eaf1f221
e450db51
d1ecdc31
f4482079
f15ff134
2168ce30
fce712f3
e0fa0041
1d15fa52
00b4eff6
e90bfafc
e96e287a
0f89e8ac
1151fd87
3a6d10b7
fe5df11a
fa42060a
29a1f003
046c208c
1501e968
f95023a0
d273083d
f52409d7
0f8ff778
fb5cf0ad
37bd1237
16cd123f
2720fba0
bfb9c446
cb4afee5
cb273cea
e8e2d89e
cca015d7
15450f48
271bf0e8
149c25ec
271c0e82
24ca42f2
bd922eaa
ed0b08fa
171f1e45
0ea5efbb
0ea0ea0d
333406db
ff791a5d
02c4c7de
0dce4675
0ac1cbd3
f2e5153b
d38229fb
d5c8c5ac
0d2f01f9
43ccddcb
f9d2d95f
ceb627aa
e938d83e
1961ed23
f97d33b4
fc28daee
e75a29bb
09263a9a
ffda1e6d
f35cea56
41fe3161
d90825cc
20dcdbbe
de920217
e8ed0124
2fc5fe05
10e0ddb3
ef24110a
0024effd
e4063050
0a8a0066
07121519
fae01c16
150cdcd1
2aa1f8e4
ff7e08ad
001be0fa
2bae0bf9
c1c0062a
2f183969
15a62c24
39d20ee9
d7f5da7b
07252fe1
02f7f2b5
ef18b5e8
123e20fd
f33b1888
e1f804a9
32df2796
c8e4ab5d
0972ee0c
3dccba86
12f1010d
0387f500
313c0d6c
f1a940dd
0688d8de
ef320150
1f3aec9c
0a322239
f130ebc1
05710d6c
eca82647
deefd997
df304c50
f3b9f985
dd6adc74
ed24faa3
14bd143a
edaf2e84
d62e32f2
468cfcb5
ff5112ce
fbc7f22f
fe3716f2
d43b03ec
14b00269
eaad1bc7
1118298d
fdf54147
02cb1a54
088d16f8
1b381004
e1bcd081
fbe31287
3804efde
a56eebe7
c248306a
498627d7
2879d699
009b0fd6
2c072ffa
11b2e4dc
08880879
e8e236cb
f12d047d
162ffc64
12ea36dd
ed4a3454
0e35fd0d
f10b1bc2
fa0e058a
ffa4dfc4
f1dc221b
02d40c52
23931c38
197ee9eb
17e4075b
da63f464
036ffd3a
30b4d7a9
1da6b890
1dd807a6
02441e4e
1974fb0f
3319b921
1b8fedd9
021f1baf
02e12948
01f21f69
df9207e9
e5a2f36e
32ee0239
bcc3261e
f17beaac
0a2f2684
dabe0b33
f730f6d9
d9420d45
e741196e
020ad9e0
ed31f468
f3980865
4adebdb1
0ef405e3
21a80b12
0f00c5b5
f29bf917
008cfa47
2b58279f
ec3ed41a
e37f3210
1947d5d1
e6e90b64
fa5afbd4
34703aca
104a1e0e
047339ac
fd9523d1
1508fea3
15312e93
df61f1fc
8a9ac9fa
0d05fcb5
3251f92f
03f809e4
43acca28
0073b249
f5a2fce1
215e1d53
32a72a95
d6eb045b
d8c1147f
04e037e7
e4852364
023916d6
295b31af
c63cecd5
d278fa31
feb4e367
19cdddfa
c2a2e7e0
1102f326
f46ff156
fef843b8
0fca143c
1317d086
1c4e14ad
15ad0591
faff15e0
1eaf2ad7
d19bfc9c
e2ace61b
1cb9e70c
05a619a9
1317ca83
d59afecf
f567f283
cc16f85d
f4280aae
0b630b04
174c1912
1366e95c
d88407fa
e19f016e
1754dd81
2415d685
e4afecf6
efd11dee
ac17d53e
fec8290f
15830e87
3e313714
ff6de1df
f37256f1
311f182e
fb0402d4
ff221be8
d66403e0
fa15100e
0e55f11c
d768e76d
fc02f6f8
10fec0af
b05e230e
08594c97
12de2d90
ee440191
ee7ffafd
137f19fe
fcd8fdab
23c9e002
1d870875
0c0fc9d9
ffaa168c
080ce87d
022b3ddc
f27bfb4d
0683d86d
ea81113a
070b1329
0133fd32
1304ec76
1bea0742
11cffb9a
e9b1f4ad
2222195e
dddf1a98
e147c276
072c0c3e
df38de45
008afc7f
2d0fe0a9
00b81370
1b1ef245
ea31cddd
ed4f1720
ea8ddc24
d229d1eb
f8600c04
e930f7ec
1109db7c
0f04ee12
ea072ded
fe51ce9d
bb6bf85b
c73807e8
ef164154
ec292d0b
f5660362
20f3cabb
5a2af0d8
0f670412
f02f288f
52eef94a
c430153b
1e21ea37
4ca909e2
deaa0a66
dd6e0151
1e52003a
f862e8ed
00b7f95a
033ec64d
f3370d9b
f081d0a4
f92a1c88
0d303579
ef66ee3e
173d0de0
1499e79b
29b81877
ff6ad7a0
2413dac3
0d881c16
