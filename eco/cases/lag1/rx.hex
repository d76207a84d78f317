f9ff00d5
05baf9b8
f19e0b9c
1f71f8c9
395f0df7
0af2d3ed
16580046
cd09f42e
30c4f759
1a1fda5f
0c4515a5
fcf7e75f
47cd02db
1fc5f140
f88d11a4
20b5008e
f5a8f97e
180beeb0
e45600dd
efedf5f5
e3e60537
250103ad
0de30553
13d0fcff
14a3eec2
eadcdd8e
14aa23a5
19732532
0b08045d
160812ee
10350c75
dcea0361
f23f2cd6
f98c043a
0986f6b6
e1940269
bcf9ed29
facfd14d
2522094e
e3d0f210
d7351618
e5c80384
104a13c8
037cf898
fd4dfcdd
0542210f
e297e974
18d8f466
06b1030c
fad6044d
dadc049c
0a9e12c0
ffaa0d39
fa96d911
eadcf398
32041b62
fa9631d8
ed86e815
2a3ef834
12ad138b
07551107
1a9af64b
15910471
221ff8a7
2d660900
e036072e
efdb0800
011901c4
d445eb93
0cbe096e
10a5d3c3
0e650177
29181210
1bc51025
0faae541
05ecf742
11de0794
0985114d
f4e31bbf
ebdc0092
ea88179d
faebf8b4
0518fb4c
0df9fbc7
2c3c14f6
1ebee8d9
02791366
dde0047a
f7f508f4
05232450
02bc0b21
fd41d4b6
0448179b
145ffdb8
1328f1b6
de13f48d
dfb9efa2
df71f24d
fb4c238a
e5d21535
0956ed7d
fdfbf2e8
05f20925
1d0220af
e89501c3
181bebef
0609f092
0476f714
0421e2ec
0d9ae92b
158e1036
f1bbf449
f32ef722
31bdc92b
06960c97
fe8afce3
087ce868
e9e2fa40
0759f017
d7790aab
09611189
f0faf6c4
0c7e02b2
ff8ad60a
d7cae47b
d669e54d
f0a1fbc3
f90003ef
f3d51348
f9c3bc9a
efc70e4f
f8ede8e9
e86df16f
f2ab09eb
2616042a
03eb1eda
fa1a2625
0c5e0cea
08740700
1d5efe82
e5ff1351
0315103f
e092fc00
f2c203c4
f378284a
0d56104f
162e1096
ed03facc
103008f0
214205c8
1c6702fa
0e0d11a1
e950018d
1c35ee75
fb7ed61f
2577d935
0f111950
08b9d3c2
0755eddb
d36c11d0
e0e6f6c8
167c061b
f9c51393
fdc1f946
f0f0e6cc
f6cf1167
e340090d
0b69ef55
04740cc0
f156e49e
edb2d90c
e7a00d33
08bbd310
1453f093
ecc3fdb2
fc8e0487
021f1631
1935163e
06daeb7d
0214339e
f1fe0458
e9dc0ff9
ee0ceba1
f76ff9d5
1682fca3
0e8bd4c4
fa631261
121afe1f
047af927
fa0d0269
dcddf41d
fb2af4cb
2bed0d7b
f40c0af6
ee352071
23e9f64e
cc94029e
fc29ec13
03b3d114
2ab7ccab
df943b96
eea4241c
fdbdf851
eb741a28
0d42037c
f11911ff
eac60a06
01e50906
0f76e7e7
f4031436
2d330727
f8b4e644
f6700e31
1d4e04c9
e7dbf091
0cf10a2d
1ffc1ec9
eb1a204e
f1bc036c
0af41bf0
02da02fb
fcd51c09
fc1cdc87
e1feeec6
f25cf187
f6b6f22a
049df679
2ce81f35
3315f523
f3690e2c
fa03e476
0d0ee883
2e102ac2
eb040019
087d0e96
12bbea7c
e4c1179f
0878ee0e
1534fba0
1a26fb8e
0a05e771
ef6f11bd
f2e5fcc4
11791aee
1c8409cd
e3aa0700
df09f899
ef8b0159
dbf3fd85
0bd5e09d
f9dd05a8
feb8013f
fdf51136
e395f995
f11811d3
1426e898
f11d1662
e72500a6
0792f18d
0bf8e429
03b3156f
f1830f0f
dcebf6ec
2419f6e5
019c1aac
1e2a0a8f
11f71bc2
0b7de95d
45ab1d6c
f0d7eceb
19790650
f5c9edca
edbb0317
28d60bc8
28d0f800
0d3e093e
080221c4
f9c3d044
fdafeb37
1c5b136d
0ef1157b
1b2c1c28
0ab7f882
f1ff080a
fb4a1acd
eb88e525
28bc07bb
e051f8a2
251cfe73
0517c967
16e0e8e3
f9d5fbf8
ffc619ca
042de41a
f8fbe355
ee17e8de
e10e0dea
dd901155
ce510b0d
f1270317
d282fe69
08ade110
0d30fb24
e990013b
0690dc9f
0f42000c
dbc311a5
d9790bb4
0253e48c
034610a4
0335f80a
23ff1812
1177f4e4
dfc0f9cd
0d05fc80
f7620506
08defcc2
f1f4f15b
f707ec47
105e0f75
13bcf38a
10d12969
2039f536
11a10802
058005d7
f49a0147
237fe690
0bb8df6d
fe891fef
2272098f
307822e9
fc4b1f2a
fb1f1098
e7ef0165
0633f8fd
13120349
f6091a03
fb5605fe
e6d2000d
05e00c03
eb190584
f57c05f9
eebb15b6
d9920af8
dcc508d0
d210fb9a
f4dfde25
0f87eb7c
0fd21545
f67b0d79
2f3d3d2d
ffa7df38
0281fe55
1ed4f2f2
06623991
f3dfeb96
0ea92263
f34e0410
31dce698
d9ad0d1c
e9fee5d3
f81e0447
23a0f2f1
fa33f96e
faedf484
161510a1
edf50227
e05a0280
f4c1f8bb
e252fadb
d09401d0
faf30f25
1be8fb74
d638f1b6
136ed705
f645091b
eb010f44
f4ae1dc9
16a21b6f
07f432a9
f8f80a08
1360e6cb
f2d8db94
e984e99b
e78edfd8
d1180cc1
140a0681
eaf2f443
0e48ca7e
d9e01ea3
e8b4f52d
06b60a7f
f0b3e858
e82cfdfe
eff7e3bb
f01a01bc
e5920449
0b79001b
0779f3ca
24170501
f740fa11
122e00c9
040be475
18cad9ba
05aaffc2
f57002fc
2c99f435
fe78000b
e3b6ea20
1c6affca
e642215f
029803c2
1902f3cd
0f7df722
f41a0f36
1958f957
da980d7c
0788e15d
f9820c68
d192fa9e
0d8b143d
186df412
0471fe7a
f49c0e35
f0711f7e
f17df0c0
f538e8fa
0536f0ce
fe4b0b4a
092a0e7e
f7152bc1
10ca028e
0cb01649
2221ead2
00711565
1186fd08
ef84fe3a
1267d019
0b302a98
e8402921
fdedf347
f762ff9b
0863d688
01383560
0677f097
f3cb06f2
01f221d3
1a1aef9c
f5fa0869
eaf2f77f
f810f688
db8dfe1c
dc2913c3
fa1c2b3d
0103f096
fc25f8da
fdf01204
0cc80c60
085606a8
e4bfe914
f607dcb8
e7d9f328
eab3f407
e5a50d1f
bd3f0037
fac709e9
d775f31d
f0462738
034bff48
dfd9ffaf
f3d702c2
eca1fa94
1fd4ff71
21e5f2b0
1132f40a
ff50fbf4
ddb02661
f647012c
08b3f0e1
06dae6dc
f4a00a9a
205df4ba
2cdd264a
f21922e0
dfcc175e
15ad0eae
e094047e
07070280
0fb709e5
07f4f4ca
0b2f1844
e9baf0dd
e68a1dc2
1b95f4b7
ea4d079d
f86e0873
dd60236b
058ff0e1
105617d8
c5d2f623
dd5b19eb
21a9e929
f3d10afb
fb131847
0405ea21
f9f3f160
3f94fbfc
d2e40df3
168f02b8
095e0a22
f28e0e77
0279efa0
0e44088d
12e916b2
15b80c4e
08a11ad3
f735da0a
ee660920
d5ac0424
eb24ef69
0da4d808
04282c5e
02ca30df
f3a222c1
f3da1161
0ad6ff1f
11940eaf
2f2a168a
ed450217
22a1f896
168ee6db
02dd1b50
0ddaeb20
04de1147
256c0ef5
168afacd
fe72ffd4
3cf6e79f
01e30555
0171fe7b
f86dda4e
26bcf574
ed7915ff
fc2a19b3
f09407a6
009e1aaf
215bf095
f01806ea
250c1e2e
0286fb66
f6a1f870
feb10a8c
09acf339
20eaf856
fd8a0bf3
0811fddc
ff90c16a
f919d99e
f5ca093b
2692b962
190ff83c
1584f63a
f40cdf15
fad7ec2b
f81710e8
f79009bc
0da21533
ff051674
0d741ac3
fd6601bd
01e1013c
fc18197c
db38fdc9
f038e72b
d637fa46
f9380606
15bf061e
2749fa72
ef8005a0
070c2035
04ff0d7c
03c900d9
0197d436
1d5fe9bc
19e91b5b
1a5f16df
e92909c4
261f0581
fd8f298b
0632e15f
fb9300da
0427351a
230df60b
0047ce5b
de8d0ccc
e3961c01
00e7118b
dcbefde4
3449e5fe
03512309
0dda1a24
f7260008
0f2a1375
0847fe7a
c892eb16
1a08163e
fe580595
1f990d1e
ee2bf7cb
07551f0b
2b7a034e
15a3e6eb
f8b1067e
0ef91134
0747ec89
e24de8df
09ebf1c0
07d7e190
e956f01e
f3d80cc3
09d40018
f2b51416
ea4edf3c
118dee01
0af1e96d
f5760a36
13d5f01c
ee9e1768
1e70fde4
eacb0535
fb261ed6
05b3178b
f0b2e6e0
29300226
11f4ea67
2442f752
eeb5d25f
ed28123b
0f592df0
fa7adaf2
05100291
fc83ed28
07d20c8d
ee601a5f
1231e945
fe6018b8
e39517d9
f7710c64
13abec7c
e2d21f4c
f8760427
f6dd15cd
0dcfea57
02a10f91
0660f08f
22a60925
1633fe19
1c22f6f9
005d0c6d
ea31e7ad
f63725f7
f5e0fd54
ee801200
e35d022c
f60920f9
f6163f27
09aaf349
0083e934
0963d5e2
fff903af
13c1079f
26b01763
037f1ddc
185edff3
03e70366
fc5ae1e2
f6e2ed6b
0fb5202b
038d192d
134ddac4
17e9f1c1
f1840c40
224514c6
1926ff99
05f6fa6e
0092e235
120d1561
13d508a9
f564f0a2
ece0df9a
eb20f2c6
fc773ec9
dbfb0bb3
150e169e
e944208b
de06f85e
031e0270
fd3912b4
0c2eff25
15a20770
fc85df1f
d663d1d5
f31cf480
00f0f526
0fc1f201
f469de94
10e62826
05ea0275
037a2c03
1e92e35b
149cd9f8
089619de
dde30604
3e102e81
2b151934
0a71e85c
e2ae0c9d
01710135
c1b319f6
0a321c2b
d5a2fd29
fbae156a
15e62ac4
f8df0a96
11a10ede
22e817a1
175a3437
f26a097d
06c2f5ec
d208f543
ee4cf1c4
103dffb9
06c7e112
df5902b3
0a2f0efd
17570e10
0c5d0326
13241459
ffcafb61
03e228e0
d45e04ac
fd2d021f
04480c3a
1a610333
de13ea16
e4cfee3e
d7d6f78e
00fa0153
06fc2059
e20c0f75
0b400715
13660695
ff460eb9
f40c01de
071d223a
10690b0b
fde70515
198d002c
28efc265
02a71ae9
1e79f6f7
12370bd4
09890cfc
0bd4ecd6
279211c0
fecaeee5
f3c7fc35
f80e05c7
e1d7059b
0bad1c94
1bcfffe3
fe28fe90
fa72f3f3
db502f84
0bd4fec0
ebc4fcfc
234a15b4
11a7f726
1b670fc4
04a71e84
cff70cbc
0a49cdcf
0432138a
fdf4d677
02b40911
09c5f2b7
e29e1b67
0bcc0a39
13562538
0be306c1
10770b73
f33df67b
0e3afbff
1529fcb2
ec42216f
26a51c5c
2ecf17df
f7912668
e02dd805
fdedf5b1
1e0fefbb
28051f47
fb820595
03330366
ea1bef84
ee1c192e
f7bff72a
f927d8f5
097ef692
bcb6f19b
ec5bc02f
04f2f5f0
f5630080
0df2f267
fde3ee41
0afbe6b1
1bebef09
1879fb5c
d9da175b
fd780326
fa89dd6f
18abe2d3
1e8c053d
2066f96e
f0c1f8b5
0552fe3e
ee1b1b10
1c9af4a1
fac40042
fa9fc546
fc74f245
ef56f2f2
fc74f4cd
0d76006f
101ff903
032303cb
1d8c2bc7
277003e5
f804f499
0decdf4b
03ddde57
039ef96c
e6fc0929
ef6dfbf9
da63fa56
ec7afcc2
142af9f4
04a20ebf
1b0304e1
f91d028c
e51808c3
dd1efb6e
2c9a17ae
125432bc
0fac0a11
f3340436
209d06f8
f9ff105f
15caf57d
fa1003bb
f76ce555
30afdce5
e1eaf0a8
0c1cf26f
f81aecb9
219f00ef
0a7f05d6
1a190db6
ee60e216
1ac825a9
f4c3f06d
070712e2
f704103b
28640893
f50ceb70
0c180ef5
dda80a25
ea00db1d
ddf3ef9a
ff052088
0705e628
d3d116bc
ce7f12db
017ce55d
10beed38
dbbbe5e2
048704f8
198e1308
fc521861
01ffe4f4
097c0545
14c0fafd
0155ec20
0916e7ff
210f0f6f
f78fe87c
f776ee68
f2d10017
01020b53
0ea70f39
121c2199
f962f478
2558f259
ee2f22fa
05d7eec7
e14b05e5
eb1cdceb
100bf6a3
1b061801
eb19fda3
f449f6cf
f23d1394
f0ac30f5
1333eaf3
f2deeff5
1d43e890
084704bb
0ad3f7d1
0ad012fa
157ee1a3
fb14c014
f8c40db2
01a811fd
03bdf683
036ffb40
0951f6cf
22e1ebc7
eda42754
1c86153d
359be258
065ef8b8
168722ca
ea8afc07
0dc01100
23a00377
f16f15e1
156d0fe3
edb3fd13
f6fff68e
0f3404e2
1cb70691
1035ec4b
057beaf6
fd2e26c8
39c5f247
f9a61900
f41606e8
e191e00b
1b5effef
1787ff1b
0e7e0660
015a10e7
23500a78
d960078f
e0c6f977
f8fe0b08
f44201d6
f21ff922
f7e410fb
24300078
2736f79f
edc2e9f6
f3eb02f3
232adc88
17341a1c
2e62e7ab
e81df62e
e34611ff
3241f6a2
eb4dfa35
fa791ce0
05ebea5d
f5f7e44b
04421940
20001b60
f601f46f
f16d0e17
ecdc099e
0538072b
f400058b
d8d2f3f4
e2edf9fc
fc490d53
0c90ffb9
2c47fb46
f8b701b4
f0c311b3
ff7d048a
fe87fd77
1187eb01
f3e41c85
01ad11f5
0faffb3d
0666eab1
fe4bf6d3
014915a6
e63cf43d
252128fe
ead800e2
fe770f8c
1d25edc9
f38d0b5b
fbc9ef2c
fcff1e0f
da791d1a
0e4ff6f0
fd32019f
1aa8f66e
ffbf0130
0c3bf908
0e3b03d9
f9d0f949
1bbc0671
16c71d46
f7b20405
d92ff1d4
03cd1bed
f6ad2501
f07821bf
0a96f348
fb6ffc95
f2f1126c
fe630b9f
efa7f8fb
fafb037d
1abd1687
ea551d2c
e88ff50d
e35ffc93
00891d60
073d1e39
1445ed26
dbfa2f38
e88f0907
f84103ef
e61013fa
f4433c82
0b400e43
ec8cea30
db0f07c0
20670198
056dd840
0d311970
d049e81d
10bf1bde
00f5f515
0584e6e1
f43d0a8a
029bf9f6
0797f829
03641ea9
f9a3e957
099de6a6
edcfcab5
e92501ca
e877ff88
0ada12dd
1498ff63
10aae8f3
e384f9fe
efc6eb77
e4bbe415
044918ca
12741875
e1ff12e8
1695f1b1
1aca228d
124e13cc
0c82ea3f
e9b6e312
f969cae0
0c5309e4
1eca14be
0904f63a
1db3007f
f3ea0675
0d4bff75
068be78b
ecef1b29
dfd74c42
d116fb42
0c34fcdd
f4f41fab
04d30a74
e599f77c
f45f1cc1
cc480fdd
fc322390
fedcf911
fc620d09
cf1e0e69
06a21006
03e1df42
fe04d9c5
fc24ec17
2650035e
15fb0111
e5b80313
f741ebcd
169c190e
f459fdaa
f7ed0e17
ecd8dc1c
f29b1105
03f7f868
ff0c26eb
18f61e6c
f093d140
e883164a
047cf68b
21c5fd4b
f857dfa4
2a72f55c
f351ecd1
01c7e8be
f6680d59
ea4aef22
ea8bf031
06e60e8f
f433f46b
416a055d
1057077f
fb69f4f7
fb9ff824
00daf290
0df5f279
f096f8e3
03461452
0f9208cf
e9d116d3
ee880cef
cd41f6bd
ea92f6a9
e08c054b
2aa1fa2e
2a0f0dfd
0c54d75c
159af798
14130c5f
f97b0479
14fe0363
0129fbf0
0909e68e
1f04f3d0
e33a1661
1aae05f0
f6b0f82f
edb5f7f5
24ffec6f
17efec75
e333067d
fbade49b
ed22df60
17de21f8
1636e923
d378036e
ec900d5b
df650511
17ac0503
f80aeb46
1617236d
e7f4f593
fb7b0ce7
02691cf4
099b395c
0242f1ac
f1f6f64c
f640026b
f7b70439
265bee88
f6f202e7
ea89157b
31caf601
ddf31b17
03103583
04be2aa6
e841034e
f583f579
1ef2f164
f585f600
fa4ae2f8
5ae9023f
f631d2c1
f7e23b04
0d34fe4e
0ef20a4f
def416ec
f53bfdc5
1d80fe0a
13b61046
ecb8188a
f8510af2
fd0ded39
f56f1447
2cd31f29
18530790
cb1516bc
380f1198
2786f801
08ebf8c3
0d181809
0cc9e4c8
034a032c
e304deff
ec5bd3f3
1e9ef3d9
f514f60e
e020dc56
f571f8d0
ffc820f0
fc81ef6e
00cf24a8
28c603ac
e8a20c7c
257913d0
dbefc22b
05050ebe
04a1e590
ecbd16b1
13182964
fec5f614
2729fbf6
286c3f04
0d1902a5
2d7bea93
f35801ff
2c462f86
f289fac2
1107f8cf
d8c4f458
f241f279
fcb91c48
ea28f77e
06f807de
144af108
edf7e47b
ea1e0c84
fec91a61
0ab51101
fceef54a
124814d3
f5b8f7b1
dc06ec14
119a0d62
2b4a017d
f5eef6e8
04ae16fd
1a7f13fa
ffd1ff32
001c0a55
0a310cc0
1b78ddb4
17221a7a
df740a61
162addd5
0362eca9
e9580016
0352df59
0920fe8f
fa5e3eb7
014a0308
00760211
ecf11e83
09a1e440
f625e7d8
e2fb141a
0e35d7b3
1881ed33
17cbd7da
1d8b003f
0f650a23
0e95eef3
0be5f126
0ea9ef1a
f084e125
e552fa28
01161523
149d1981
ef8a1663
105611b0
0c582111
1af5ec5f
082e02b7
0e84e8c0
e15a1190
e4b21a62
fb34fd25
fa6d2dee
1cf20925
f18a25dc
f9cc3dda
e1a8fa8e
105ae6a0
01c4f7c3
fc81f318
1101dbb5
179902a4
f8ddeca2
f317fa6c
fef4ffc8
fe41067d
1085e17f
14a0f3e2
d08c1cfa
06a7fe40
0830f811
f19d0356
fc3ff4c5
06b0eef0
e645ec83
eb42cb38
f0332c37
0c97fe82
10cde3c9
214905b3
dc36fc31
0754d217
2e691e33
f748eb4d
fb92f127
e6b0ecd2
e89c0e73
d6e5003f
fe53230b
0d1d1b8b
008317fe
2195ecd7
1f59f46a
edd115c8
e6a9e4e1
e0b9fdb8
085eeb74
01e4f6f4
f0b9e18a
11ad0090
dab80e7f
dac60131
e3090802
0330fa9f
1cb6ee5b
ed6303f6
f990c782
0ca2fa97
d825145b
04a2f0b9
f716edbf
0373eb45
10fdf4d3
f579e2e8
121af4c6
134dfe12
0fb3e8e0
f4141477
ecebfae6
14ca1380
f738e051
04fecbd0
fc11f8f3
fd0f0762
fa19ef65
e356fca7
0cf2f6d7
d8b41992
f303cde2
f983f475
feb13784
f912fffa
dea51274
f3840aad
ddb5efed
0d990b12
f0bbfdc3
db32e24f
f927f75b
fad00faa
fd7a062b
36d0d358
f1a2072e
ee8308ab
252b187e
0ca7dd91
ff950d7c
0318dd56
fa7131c2
2cd3e92b
f876ff2c
17b5ec1b
eaaf105d
d2bbea3d
f777180b
f4250955
f7150545
f263fa3f
fa8d2d46
e72e33ea
f8ea0a2a
e24ffd0d
143e1183
fcf4037c
14620743
f6f0d73e
f12c2578
e16d0088
f917efca
092c07b1
206f0175
15b7ef83
f4b7e6ed
eb3cfdcb
f4331164
19effbdf
0b73e6bf
033aeb4a
1cb9e803
fb5def78
0b0c084e
fc81039c
0581dc14
0535e355
09400d5f
f8680b5a
ff9c09e0
f5f5e3d8
e61ffa15
f31a099b
16d523d8
11b7f48f
267aec20
dccc1729
eb940195
06b7d2b6
fb4522f7
ff482f4a
105ede82
067cfed8
ffa50a96
ef6ee4ac
186cf878
031df592
0fa1fb2d
4f351a60
0ee10d51
f1e1f51d
13112c43
1047d38a
f4e8f67b
5bebe91d
0883f0dd
0a671128
0239e18b
0d450644
f085f281
076d147c
e8c0099e
ec941d20
0aec053a
deca068a
353f000f
14130412
ecb8fe65
f6d4b6e7
0a851ee2
0f260c06
f7910313
feb90507
ffa6ec15
15f10032
0583ef9f
07bb0692
48caf352
0411f977
f8aaf458
e432f242
ffdbf708
efd9f6de
f68d1377
0887ecb8
d5230893
14cff09f
15b30d7f
0bd717dc
104e0b02
0119eda2
1ad91812
e0a3047f
0b980962
f0f5f0f8
20791c50
fa3b187d
20bffac0
0b30e6c0
1027fcef
0760168e
e535013d
1c6b04f5
12ca1962
0fc9c833
0c6efa2c
05abe7ec
08e706fd
0c46f663
184ef990
043ae86a
307bfa54
0e33df34
e1c81a47
073e24fa
04120c8e
0f08d647
220e0114
fe3cfa11
0a6ff766
ee290544
fc0be6a0
fe32fa41
e8100add
0df6eff5
fe87313d
15d91ecc
1ceb05e3
2d30f638
36ff21e8
1001ead2
05cdfcf6
202f00f3
f2eb1db3
ce5c08c3
d73e09c3
0d3e0777
1b15be6d
dbabfbc2
f903ffa4
0ef307b5
11ad21dd
fecb0a96
e53ff373
216af352
292df74a
f683e3c4
f5afeaf3
fc730130
0aa632ab
0da426cf
d09afe7f
096de843
1296ee5e
0e5e072d
ef49f86d
f5f6f9c2
0b17241d
2d15fc01
0ea2fd1c
feadeb37
dfd6ed7c
f445f840
ec67e15b
091805f2
ff1bf52b
11eaeaaa
040df717
f5ab0d10
06e8128f
0ac115af
ef86f93a
0be62658
0abbfc9f
203ee98e
2c1b04ba
02ea038b
12bbefd1
46a7eaa3
006903f3
08b0f1ff
1e2ae79e
eafe0006
00f3f358
0f890aad
0741fe5c
efa5feb3
fd6efdbb
f8d3e23e
f47d209f
f2ea104f
ecfee889
f9ba0883
f574ff63
fa732bab
0e9ef529
f8c712b9
ed60dddc
1b3dde1b
dc0c1899
f7e30422
165afe86
166f1b56
f5a1047b
0975f914
07f10695
090a016d
0dfef0b1
e0bbed65
18f5e175
0d8d0581
07d431b8
19d2e2d5
f9d5dd93
f17bde83
008af7fa
f0dd02ad
f982e487
d7a50eb2
0bbceee5
09190344
ece0e5e8
0643e0c3
0c28e775
fc190eab
0af21183
f8180d80
0d68123b
f0ce1a60
dc520b67
0e03fa8b
013ff913
119a062e
3017f375
dccad32f
12f9ff59
0353fb06
eca0d179
0ac70195
0fe0ec4d
2bca37d0
f9440179
13c3dab2
d28f0d36
fa53c859
ec211e05
25ca17c9
f9e30a07
1b67ff85
1721fc87
ec5216ea
f05c1ec2
18b21737
0b561b98
0027163e
06b4ec5a
19650851
180318bd
18500042
2c530868
f7f829e4
fafdde74
f9c3193f
d64d049b
07980617
0637e3e6
eb2a34b5
1957e7f2
e442f226
309fe66c
f7f807b9
0028ed0e
e8f6f4c1
fc78d458
0314dd41
12701e23
ea750aa9
dc3319db
1af1ff68
f348fcec
02b7f02a
ff8bf3a3
f93a0531
f06c1180
d48ac65d
f71bfb85
ddca175d
f037f5a3
ed00fb0f
fe5500ad
ff1ede72
07c4e4d9
f5d2099d
2531fd77
0ec0e99c
1b2e3254
16cf146f
f3311b33
dff70d88
0ade0dd4
0eedd079
f073f72f
1c0d04db
0e78fc33
2c7df993
f7131460
e8001701
1573eda8
140603c6
dee6fe29
1e4ffe8d
0247f678
1ad8ee90
f2b8fc4e
2c1c0321
170eed39
bfffe145
fa14f119
1873f826
0cf00743
e86d0bf2
00471262
0ffdeed0
145806c3
e44c13bb
1dea4378
1144f39d
dfd1f46d
10e9dfea
f2b7fa07
0e4bebd3
f408f372
02751b54
f4580c2a
ee89d987
e59804be
ba980eae
0062f0ca
ddff1d86
fe75f045
fd49fdda
17100285
0e52ef98
0260211f
2e5006cc
f2d92dd2
f8b6e3e9
032503d6
fb6015e2
ebf9fd33
07de1c0c
f3d6f6d4
1edde207
1b4b155b
1b22003e
f26ff7a9
22771d32
02112475
1055d315
1a8d0044
fa06daab
036b02ab
f32711d6
e2050517
dd971802
04de1b50
f559e283
1da9ecd4
ffe8f852
072a046d
e3ece458
b76fe3c6
f2c0d9cf
fab5ff3a
f222f3b8
f13af605
02a7df41
05e91081
078b0178
1ebb0310
208a2c28
1565124d
10b1ee37
02f414f8
260707b1
d97426de
1829048c
e8dd133a
ed81f8fd
f4af0a78
df7d1cb6
39800885
fc330916
0d4fd8b6
f93f218c
f026fc1f
ea1203cf
f2e4fc98
e106fefc
f5491588
efab00a2
1942fe22
30ef2e13
1485e3f8
fa810d50
f3cbea9e
40481958
f8e0045f
dfedebb9
f8810545
343f0164
1d38f90c
08fdf0a6
26e101cd
0ef0e9a7
186f1202
e646331b
01bb158e
3a1fde8a
06cff90c
ffb21e7b
00d3f971
0eea0be4
07a2f140
16710dc5
1940fac1
1dd819e4
05bd1009
db841438
1a91da94
fb34cf83
efa1f2e5
f818e009
e67df611
e93aff58
f5c32aee
1133e038
f3802908
097cf04e
fdbee93a
e1bffd79
fbbf0326
e281ec4c
1535111e
e32ef1a9
0492db62
217509a7
fa37e02f
1b2e0ed7
ce62f671
f81e04fa
ecd6053b
14baeb86
d6aac83b
1b5b0a3d
18d7f4a1
17d00b9c
ff800600
f89be831
eb9501e6
4fc408e1
04d9da98
10dd2f05
c035fef2
12c31d4e
1efa0f8d
064a02c6
fb35f24b
fcc3fe1c
f5a715ec
f2e9ecb9
0383f122
04cb126e
019d0a73
fc540039
172afc04
122f0db1
0ee31363
efd21742
10e8f41c
ea7d0203
075ceeb0
04b0154c
25ccf7b7
2ff12814
e60b0f75
dc7fe062
086feb95
07d8219c
fbb0e62e
045cf657
df15f53b
2f15e4c2
1f26ff69
0b1305c2
f4d9ec9c
26bfed88
072114df
e18225f1
0f8b0eba
0e32fefa
cb6df189
f97ee341
0adfeef4
f4c303b6
d3920101
0cfc16f8
f18808a4
fab2e12c
ff21022f
0e80efca
064500e6
035b2139
135319da
e66be41a
1234e4db
0732f88a
1088eb99
f1dc0a4c
11efe593
183ffee7
d479f892
f44af1c9
e8d0041b
eaf9039a
11ef0aac
157ed61b
f8d103b6
10471c35
0c480163
fa1a1598
f724ec65
fd82d98d
f5bffc82
0408eb70
22d61e76
0d2b1021
faf2d96b
14ab13a9
ef26fb55
e899eea2
1ad8293b
0520fae0
fe74f984
0b36db7d
df20ed63
3511052e
07f5087d
df651980
fa3e1436
f3f8f5a2
f76c17fe
fcad0274
00c22b45
f3d7e792
21b2e5f0
0be6fb23
2b8a09a3
024b11f9
ee5202c3
fdd0e5bd
0e5e1139
e6d2fd9f
e6c008e3
0b611272
ee38334c
091efd4d
e6f4d987
26c903f4
01b41420
1ac5f305
dd1aff0b
16941400
ef9b11a7
0d45f537
03ceee9e
edbd036a
1620f6a6
f212d6c9
240bfd13
225af1e7
15c02ec7
00900e68
1ef2f4c9
de60131a
b949e285
1ec7f348
fae0cb9d
1e4bcde1
2ccdedc1
e7c50b90
0298faef
ee6df335
cdcdfecc
060bff84
15fd132e
1545eb34
f662f823
f4d8f156
2fdacb0e
182003c6
f74a0195
fb8be9dc
16523b0a
0ebcfa09
ef1907e3
f3881e70
e543ffb9
db601402
f390f239
0b770653
efe71016
0c3e0ab2
f2fcd4b3
d241fee8
ff180465
f1ecdd74
0c7f2ce3
ef5b07d8
1c31198b
e24cef63
18d1f881
0c5a0f98
2681e4f1
e3ecf083
06cdf379
03f71ea5
0212eebb
e76cd807
0ec6f7d3
c474f870
f09ce858
fa08f4d9
ea9e1e53
ff35f89c
0a1b0408
f121fc2e
0f42e445
019ae4eb
e442ec6f
08010b32
fd11de8c
f82afc12
1a4e2cef
07e5130b
ece6090a
1e1af5cb
19e70dc6
0123fa22
0297def9
ddd5d158
c51b0b0c
22010165
fada19fb
f295cee6
db8e037e
0b030582
19c7198c
d8f3e328
2319f6e5
fa4b1531
00f7071d
0443087d
eaeb0777
eb4a144f
0a36e914
12c40bf4
14c00b3e
f1bb26ed
0b7bfc90
0e78124f
eaed1f4a
22c6fb14
29021069
0824d822
294b169c
b20e07c6
f7ddf1bf
e74cf5b3
14000aba
fb8b0c4b
12d91e9e
f356e871
18780d90
196414b3
f2b70b3f
ed560657
ffa5f82b
02041873
febce0ae
ee200f0c
123b34b8
f4930641
fd63eb78
164fdfe5
e6780a27
fac0d4c4
ee351917
ec923d0b
26020696
fd7d16d2
f5baf571
09a00338
02aaf8a0
ec54caee
01441bd1
15380143
e80f13c5
136a0e96
10d6132f
fa160818
f8abee75
f9caf75e
f6ec32e0
10fdf214
fa78fc9f
f375db8a
0362f901
0736f617
d5d4083b
08151731
1c01e6c2
d3a50e54
f8f0fda3
fb651fa0
f5daddda
f3750bf1
1b9cf4f4
f2ee3a0e
1c08095a
0b58162c
0d10fdbd
0c361fb3
0a59c83b
0c3bead6
04c21f53
02ebe0e0
16ede51f
f0fbea3f
0ac7ece8
e3c00030
242e1145
268effbc
feb3ff59
05d50161
02ce02d3
15f80ee3
02f50e00
21bd0ee3
0e34fa9b
e84af050
1f27f843
fc96f2bb
ea47d4c2
228f1e52
eafa0e68
2ca6fff6
0459c8f2
0cb40eab
131cfb48
0ea7d2f6
f62df79a
1976ffe9
027a092d
2443f304
03af18d9
027a01d1
f7762905
0e0defca
fe730160
fd0202ba
fa32f7ce
09d5e9f3
058d21e8
