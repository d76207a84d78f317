e67519e7
ff89f472
048c144a
01de031a
347cf368
e9b6f4fa
1961fa06
f4aaf90a
c0470f8e
d7d3b9b7
ed4d0c65
e74aee72
cbfa0dbd
2d480f43
0648e624
4b531fd8
6cb81bf8
fd79f82f
f43ff5cb
f74de84c
d347e594
ea30d3b2
f0dafaf6
0f18f319
edfde1d8
edbad544
fc5508dc
e9f324f9
e75af991
edf802a6
e251fdcc
ef911b2e
fe8cf3bb
f0e6e778
c1bdfdd5
ba7101cb
2c1a19a9
079a17ed
1c0109cc
38b9f995
0a3ed14c
313418c3
51c7fab4
d3f9f78e
efacd588
1cf0d465
b106dd4a
2447f4d8
3d2bd02d
0c77df83
df3ffffc
21b1138b
03b701c6
0a9108d7
ead7f766
08731ed3
22ed2958
dcc1f9be
ea86dd5f
e3751c63
d687f99c
14e9d916
e6d22943
051e3b3a
cac10cd8
ed041e49
d86df29d
1f943882
ff22fcfd
255bf4b6
1f800fd6
faedf470
1e6af205
eede06f8
1ce1f2d9
c0b2154f
1c6dd1f5
c44a1482
ec0b16d8
0404e20e
d9d30756
d0ca076c
0d3cfc06
13ccc498
11e6e9fe
e09cddf0
cd7d11c0
f4491df4
fab0f791
f08d26b3
259cc2ff
db5f2663
e927f34a
e2e7fae4
dade13be
db8e07c4
dad3fefa
066832e5
f444eb94
cd833b86
1ffff96c
209a23c7
ea320653
4ba8ec7a
f4b6505e
1d75e9e6
0c06cc06
ee26e13d
ef28e4b5
07c7ec88
2112f9a6
f53be895
c26effe7
d2b5d231
1562daff
10a12692
fad9f6a7
0953ef8c
dae40186
1407f85f
3a1ef86c
0c68fdec
267b1a62
f9d5401e
eda1376f
18071f56
1abbe275
1e470b6e
e8c018d7
19d1d828
f082fab0
fa1728b2
ee10d324
05b1c693
0a5c3147
34aa1074
17bf33e3
e4a31a7b
089207c7
db5ee6ae
2bf7f4d1
fce415a0
2056c8c1
e6cb044f
f6ceed60
05bc0695
dec7f7fa
00eee72a
05cd0d55
de871a3f
f6f9ec8e
004306d4
d86e2f06
fb8ef2ee
ef1d2546
fad709fa
58e1038a
1c93167c
2a641514
f5c0f412
260efb8f
e284ee85
0708ce28
1468e5bb
e498e82d
18154ce8
2db009e3
ccee219c
f50bebde
c3ffea39
fd46f28d
2690e3ae
fabb268c
1441e2e1
150c01f8
eb57cc26
340de7a1
f2760123
e737ff27
0945d2f2
233f3945
04102b6a
1c521f41
f4bce478
dead184e
311b1240
dde0cef4
c1c847e9
ea2219b0
a80dff28
035f049a
09ac2190
f89117bf
0c2a233f
25cdf888
f035edea
0b74039d
f0721cc0
d6cf16b5
db32dc41
16f3dfb2
fc20ade6
ceb8e3cb
eb3ce88a
f40300b1
fc3b09e9
1e161165
11cab324
c893ef8d
e557f8c7
0983e374
1c99da46
28d80f08
d5cef6ec
f0c230f7
dafacd53
10dfe63c
13cf080c
f7d525a8
026df7f3
c501ebd7
dfe600e7
e01a078f
eface5ac
fb80159a
e40ff86e
f7e1d5a2
0f27f6fe
f815030e
e7e2f597
f5cce4fd
cb04fc3f
3478fc4c
1bb32596
0aedfe9d
cd14ecef
06f41a62
e945f36f
22cefe34
cea314d9
0422ed81
39b91224
1b170ee1
12a0e149
27571799
f220f78f
e1e900a8
2165e086
ba57ce3a
0006ebe1
2b76219d
f96fef3f
da79e1b6
f7253239
0a3cfb8e
2c7aff7d
e8cffca7
017a2993
fb280ede
30e1389f
198b147e
14810ec2
3016f56f
eb9126ca
09e501e7
f3f51b28
1905e380
1c2a248c
f864d4d7
eabfe835
c404153c
24350fa8
e7d60efd
1645ef31
216c005b
04c42cd2
fd5f1f87
dcc3e52b
002861fa
c490fba3
23790e96
0009fbe1
dc94f0ff
18ede34a
4ee03adf
1044d361
f2d016c0
09b0e1f0
f8e82b46
1a50fd18
0fc6f4f7
fc9c0f03
e0d8156a
2c7e1934
f3e0077c
fe29ffef
3521f133
f285ee63
d7111217
d2282728
f01ddbeb
fe890e69
29effca6
fd330272
d2b1f9d2
17c61273
00bbf625
11551500
0dc91be9
203cdd5c
03830941
f80dec87
23670b59
093cf77f
3b5f303c
feb0e70c
0ddee360
0a0c02d9
f8e0ead3
41f731ad
fa33361e
05e9eb9b
32b0ed53
bb513b18
fd71aecf
f8350991
314ef408
d7c2031f
0b34f795
112e4799
f0f9eab8
02711290
0cf923da
dc543fc1
30041219
ed4cd3e1
f33d012f
d19cf8f2
150b2b62
d66d2ad4
fe5df7f5
fdadf453
fd36fd16
2172e3f9
e8450b23
f56f173d
116dd9c8
1cea034d
e4d6d2e7
030bf410
f80cedb9
fc040263
3e73d913
eba20e3c
e0764114
1ec6f63a
bc670333
13f904a2
253414eb
fc0fe150
fea702ba
ed220773
f66c2518
26c0eed6
21711e89
d9120ebc
d05abe4e
365716a2
f7cb052d
1e241096
160acd36
28b11b89
4b5af6cf
0520eaf3
3902f79e
0db6cf6c
2aab3cca
0a25e070
201ad661
2a362b9d
17d81137
f1d303b3
0e8f2468
fc423b6c
09b702c6
086301da
11e203aa
36d2c596
126b1ad2
f0fb0f59
f311e8d4
e0d5073b
fd7f13d6
3437c20a
f5211bb9
dd6d3e71
0c58042c
e4372370
b5ec02c6
ee530c1c
2b82f942
33a8f01d
29634ba0
1d92ee79
0fcffea6
03d51b76
0acde620
fe660737
e71c0c47
f63c0a01
fe6a168b
41312d11
e9e901c1
2949169c
eaec14ae
e29de8c8
1cd2e31b
18220e03
1586dda5
22120104
23703271
018534a6
1191f49b
2aebfde0
e95ce6b3
f3bd16aa
186b1903
2ac803e7
1079d897
fb4ef5d2
09be1f4c
ee1a1315
02f2edb9
f76ec0cf
22480726
eb192a2f
13551bd9
d8d20bbc
18f0e198
0f100d48
40a5fae7
180b47cc
f5051991
d68e1335
3b3b0448
10022b69
ff4411db
219f30b6
e5c105f1
f2005d8f
eefdf856
fe7fe0d4
220cfe3f
d6afe7f7
ea7509b0
f86b307d
1bf4d3b9
2800c233
da031a75
fe34163e
06d70010
db281e13
0f1dc63d
09e52f9d
1dd2d0e8
e505e00a
f495e946
0b85e878
09fa22a7
2a24f3d6
029f357b
ea46fb2f
e90e0956
eec52053
fda9f99d
f738d61a
f625cc0c
edf04d84
28ff0787
12d01cb5
2728e9ec
fa3fdceb
26ca13b7
f58c29c2
00710a63
fc67f7ae
f7c62b98
cf34129f
097a0d48
ee3236ec
16d0196e
306b0fb0
faf51410
4bf91943
182fca4c
d83e31ca
e249f4fc
f7b006ee
2351f9f4
06ab25a4
062cfc7b
319030a3
010af608
067db032
c135ffeb
f7d6019a
f09e3279
3762ea0d
e384408d
07e1c589
c155eb8e
dc66078a
e8b00268
198cfad0
ef04f4e3
084f1315
dcdfca67
ec4fe1b1
20631575
15f2ff73
054ef94a
39181b97
d6e61892
df94d78e
30aed05d
ff061b3a
f945fb45
187fe91d
f065fce1
26694d96
3bf0e115
03700056
08603323
eb70f559
14daf0da
01a8febf
d9f6077a
d91ae44b
0238f226
1dbff612
e5a7d8b2
fbfcf474
3318fef2
eea2fc33
091209c7
f1082a36
e730fea4
f9f6f6ad
02580496
deba1a42
11930598
21a4f68a
fa84ec12
e57e121f
ecbefae7
0d8a053d
fb822f01
2017e8a1
f14710fc
e677ed19
f4cfd3dd
142127a0
ffeefb30
f1b33492
18571ead
fb1f163f
a3c10574
0a46ec8b
25710f8d
246d003d
d13531f6
f8760021
f8d3d82d
03dc01bb
11a0e906
c932eb3a
fd462103
0804171e
452ffef6
d89b1f9b
cb5c13c4
ddee065e
ea650f1c
db2a19a1
fb830923
f8b41086
f3a1f94b
2f44f165
31e6f487
1e1adf2d
cd131251
0874ecae
0f5613d1
15d42b02
de390075
f501f074
e155e2e0
f1b90798
d6ecfb34
e2a7e877
f96440c6
f7a62d29
09ab0841
04121dee
dc692504
3febe391
