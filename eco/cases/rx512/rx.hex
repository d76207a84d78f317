0472fa0f
eba11a71
e69502dd
fe5a3767
146004a5
0e130cb2
fb54e701
f9b9e087
f83feee6
fbc1fe5c
1ad209a9
d8d40978
fbbb031e
26ea0653
0d52e369
e38f19d2
036a0724
1791dc62
2aff0bdc
02fa0625
06a306a8
f0f6e116
290eefb7
fe43fc28
0d93fda2
0b920ca5
1df411fc
f2bd0b17
0c25e63f
14c0f1b7
1c050238
f469fcfb
f5030d36
fdb1f5c6
0e04ecaf
05ad22f2
d43ee6ab
0eb7e414
2948cb93
137e04bd
0f36e788
f83110b1
ea94dd67
0df3fba9
2cb8f89a
fe57ec28
1ba6094b
050cfdf6
f6770106
f4efefc7
14bc041a
f9020990
0cb90293
fea4032a
20b20dfe
ec8d2382
f5edf7f1
09aff34e
fe8a0090
09a9f96f
f34cf83c
fafa0ad9
fed90068
fbefe203
2ab11a80
0889e59a
f0071676
0a181657
e8a23938
eef6f744
0f4bffc9
feeb1761
0fffffb0
e102ebd3
e2b21139
01a2ee36
e97bf062
fa7ed096
1d3a002b
139f08ce
f5f2f170
fb2bd469
1efd1a7e
ec9ad5ea
1570bbee
de67ddad
f6bd02fd
169f3335
ed15d471
153e21e4
f6c72f63
f1161f38
ed382291
febcf6d9
f39b14c0
fd9ae934
d9b80632
225d00e8
faa3ed8d
e54919ba
f8bc2ba6
2b6228a4
f5d8161a
fef9096f
14aa11ce
2998108f
0e7eed82
fdfe0ac0
0f18ee5c
e6382980
fdb4f6ab
ec43edbe
0d25f06f
f2f625ed
ffdaf36e
e019f5d9
fe95ec9e
355dfc46
15b54008
0cabefbe
0101ddec
10f1d6f6
ed70fc05
0f271449
f237185d
05b32476
f35eeb43
3041e26e
f6ade233
2a58e987
f4a918b1
ed02df14
0b66d76f
0b281a54
f646f857
f811000c
14931907
eff4f7eb
0ee4eac7
1c291b97
eddf08cf
edc81166
15a0f32c
edc0f12a
f334ee7a
2cd30c49
e59c1a53
32c0f51c
f3fb2336
0f22fa19
17033445
f7f70354
086e070d
1e41f1bd
0a96eb8e
18b42af1
23962602
272d1ddf
fcc6fe26
fb3b1c85
09bcff1a
0b54010c
1480c66d
0499fdaf
25fdfefe
11d01320
f11a0540
1e25f215
0d8c22a6
0d6ef59f
04f1dd44
0511df62
ef67e72b
1c6b012d
057b1767
1f48f51b
e3b503c3
c26f3c1a
2179f2da
0efef7cc
e756eebc
f0bf26b6
f4c6f076
0e6df3f6
f5541436
0c52f6e4
03b00ed2
004cff88
163a243b
1d7d17d8
e67a0305
1ae70dcf
058506d6
1de0196b
095afb51
0b5230d9
fcfa1b38
e7e2f96a
dd9a0a0e
e51dd989
feff0894
fa2f2a8a
ef7cf895
025af42b
fe5f019e
2450d2c6
f47d0641
0bcb0fbb
0b0efc1a
f61deb8f
01bff868
0b300b0f
064d05b4
074ed3a4
06b20520
1aab1666
f19e2aca
1f37f46a
29d1d7e3
1f32f8e7
de8e0872
0fe9f235
dcb9f258
df72fbda
050ef61f
f31feca1
fe9e2703
011803e4
eeeffd2f
185ef544
efcde562
14f3ea66
f7fafd79
fd3c2558
f39c0892
04701543
e71df3e3
cfb8e0f3
0735eded
ed3ee8fe
20adde7c
13151059
ef1e1c03
0642f0fd
0e5504fe
e2d00a34
25ce01b7
fd6ae619
06eced08
00b62092
1a4de72d
f4a2eafd
05e70e8f
0178f02b
0203e95e
eedafaac
fdda0917
14e4f7ac
079619c1
2398d61a
0a37f545
422501e7
eee3ef10
2b10d452
209efcce
08a11093
f6500c87
ec38f53f
0644f72e
1114f3fc
00fcea5d
01c40614
e5d4fdbd
ead308cf
0be2fdea
09720dd0
0379dca6
03dd097f
fa3de5fe
11181236
02a7f65a
eaac0596
f332d71f
196706b8
fcab2f14
14c207f1
e640e0ea
0823eba2
2029f078
ff600a8a
0bf6e2f2
e80f062d
0b7f1af1
fb4a1152
e6d32419
143f0314
ff6301b3
f105116e
f1ca0d19
1405064f
efa2219f
f1ea05f1
01cfec4b
005de6aa
fbc0ff41
05bf0b0c
1b8510d4
f31a033d
ee8f195b
fb601cdd
f14101e6
fb9cf062
fc91f804
f9fcf161
e834e2c2
0183170b
0d5dfeb1
02a52216
0c030892
0599220f
f390f4d7
071123c2
f3a3ed46
f9d6f79b
27073d0b
07ae17a9
237fff6f
10570f22
f30602fa
0831fe51
04fee245
1ced0f77
f69d1683
fa6ef9bb
ec7100a4
f60deba9
fdf2f08e
009af1fe
f7500474
ea3318e3
0328fef2
0c90f19a
0de3e3be
06e9df18
eeabe3a5
db6f070f
c21adf5e
0836045b
dd04f083
174af523
dcdef008
032e0e58
f94817c4
12550d3a
ed9efa1c
0b291159
0f8ee720
1b1f35ce
f37407cd
d860ff7d
16b8f970
fe2d143c
04ef0db7
21420f86
ea202983
e936188e
eeeae25f
eb77f35a
fcb5032d
d1dafcea
178b093e
239304d2
f63405fa
1a4d0cb2
0af9f11b
18ffe33b
e8fef868
fdb70c21
d2a9ee85
06281988
094d06ad
f2ed161f
167b02c5
0081f6fe
efe6fb8e
0f5528eb
16a6e728
ed37147c
1fa31acd
ec0fc73d
1e452378
0ad90fa0
ef2a153c
1ea30c50
f148fd1b
0fcb0061
0e6a00ad
fdf707ea
07920d57
1972f527
ea20fa12
e045006b
071d09a0
e7cb085f
fa583590
0d16e71f
fed2f65d
2b47d803
f263fc4b
0161ebd6
d2cbf235
0fbd1a73
04ddf0ad
0786f741
18550242
ec8c14ff
fc04f911
1663e7d2
f542ed1b
f7c1fe64
097ee493
1ae118cd
f3df0d32
fc6103ca
000d03ca
065afdc0
e4cafa55
f47a21a2
1097f9f4
10820d6d
279bee51
21cdfc30
dfd1e522
18f51c16
e8d4f368
eb79fe93
f446fb71
054bfd25
e9b1db7d
f23301a5
03f7195f
f60acf1f
d67be07b
ff842b99
ed2305c3
0206fb5e
1cf2177d
ebe5fc2c
09a1faa1
0d59de83
2571ecb4
f81a21c3
d5110ce1
13f11bd6
07e0fc23
068b05b1
0b1112dc
f1e4d7da
d3e00ec7
fe4727dc
f3cb1aa7
fd0d0117
0e3af3fe
017aff2d
04e904eb
0059061c
ffe41063
0083ffb6
e213f4cb
f45be8c3
01f9f78c
034c2732
f355f87e
0b110295
f435e0f7
0d320832
01150667
f0c429bd
1c3902f0
32b51aa2
0a8a0fab
07420842
ef4e0a81
0bcefea0
10b6c320
eb0df2b7
003b0180
16e6f184
fc8ed94c
2595ed7c
0e72c04c
0b53f800
129ef8b7
1a21ed27
263726d3
fc69e68e
195b0d1d
1afcf25f
d058e921
dfa8334d
0f803016
13b41731
f66a01ea
2361f845
ee291410
04310c62
353cfce8
f9211514
04c20818
fb9ffa50
063ff423
f3a00194
1d28f050
ee3fe68f
ed1feda3
21dee85f
0678ec45
0f25dca6
f881d606
0694f496
033d25d6
0e2bfe1d
f628e2e3
ea0be1dc
08b6d1cc
0774fd7d
023ce6df
103bfcce
0ff7dd63
09b1fd90
f47ff156
0e73e0dc
f667f653
e9c70d66
1031e2f7
127b0625
076e0a49
2f9fdcee
e0c2fe64
db3028a7
0c40075c
04c4cda7
13d3ed85
ea7d0513
be60ed5c
fb68e8b2
f1b5f7ab
f92f1434
0b9bbc05
d04d0c43
21230373
02e214e9
17d7eb9d
0370e0ed
fbb01d75
0513e47e
01312648
f43e1f4d
1560e23e
f9c4f235
f2eef511
f98415dd
26d0e3e7
0388fefb
e6b3037f
f45a0179
09c6e947
0545f40d
113d1a55
1ba2fa2d
f15cf8a2
0647f08b
c322ef90
02d70942
0175f5cb
ebba2208
1fda0fd6
3ce7fa44
143101c6
063dfe12
024fd94d
1287d760
0218200b
eaebfea2
f8211ecf
f8af0657
1257f5cb
109bf510
f998feab
08710abb
22681011
06da06cd
fdf1f644
de9b1a14
fd741402
01c5ff69
f4cf077a
1a9a20f1
d2bbd911
0eb21754
0ae8ecc6
f3162988
da97ef22
dcee0a24
26dce883
ef1cf177
e83df309
11f007d3
d5190c90
dd1a0d01
1996028b
087b0129
18f5e4b6
f62c0ae6
096e180b
0d7aeda3
141a13de
fe2c02fd
0206f0aa
05fb0fb1
0b570d5d
0d400ccd
26430e4a
02900566
f75006b2
109eefb6
10ee0e81
0066336e
288c1d3b
08aee179
dd82fc44
eb22fcbd
0632edf1
0e0a028d
1b37ee1e
0a2305d1
f7a30757
0351f4c6
f063f3f3
e60fdca5
f02d0a2b
f8cadb92
0064166f
2833e0a8
f5460874
d29f1bd7
f4b0f579
fa8b16ad
e9ce24e3
1ec203fa
fe79f385
0220e05c
f22e09a5
f1d0ecf7
e9caee17
234ff7a6
d7ecfb69
074d1092
eec81b6c
0614eec6
1bedfba5
1ac3027b
0af504d4
eea3ee7f
f2ae3766
f4c6f80c
f3ebfc23
face0c8b
ef79cd7a
02d6f3b3
e3c20ab7
05010093
e0b9c774
f91d1698
1508ede0
0f6209db
cd87ed86
f6242a87
fec50cbf
09c8e074
faf6e96b
b7e8dd93
da03fd58
2408f9b6
f7bced10
ff9f240c
f526d554
19fbfe38
f86beddd
0109191b
f159ec4a
fae4f98e
1a53e394
fda01990
fb031376
038908de
0b781950
27b7e1c6
2e55e355
0e1af73b
d0d3163a
f3c10b01
1809088f
0d19fbcc
cf43fd26
ced5efdd
fd11f6e6
f7b3f87a
2245165b
0947f900
0a150102
0900fe58
3070f3a1
e60e121c
d92aff22
bb7fcffa
ef43fe9d
0b8f044e
2423f94e
08930c25
f2c40c1f
f078f4e1
0546fa4f
2280ef04
0bcdfb9f
fe2cffc5
07601443
ef2108a7
00731cdb
e8d20995
0680d89a
f4c00915
112929e0
04f0fb4b
f503f79d
06960826
ff98eeda
1825f0eb
dd760d01
0b8af777
1205d7cd
f87a1945
fc54fca7
f634fb1f
fed2e0f9
fa44f267
1e82e387
f3bff5ab
15b6dcc0
09e3ee93
e61d24bb
2785e57b
f5b9feda
ee8b1c17
1039eddc
182d1175
1f691422
fa0e03a6
dcf2ebaf
0896f030
fe1f05f6
ea78df6e
06033bc5
0145e4cf
ed830c16
277f18cf
db991aea
26c1142a
ebd72118
07a81829
0b80e9da
087efc55
df10ce72
54ebfdd1
3894fa04
19582917
0184de8b
232c0210
f101fd10
de1ef624
11bc1ef2
ea241cbe
09741126
fa891683
2c99022d
ffbeebde
f6bbe38b
15b3021f
e0cb02b3
f23b057b
fce611b8
dc08ef0f
dd9ee9c4
fd0121ed
f0991917
ed5be8ff
0b3ce56c
153de312
07310c2c
01d6d338
f012f71b
1177ed71
e1c8f6b6
1b6f1af1
0ba2ee01
fbe306d5
ebcb0a78
096cea5d
f823d1b1
d101e0d0
ead01452
fbbbbfd3
f3121665
f7d9e4cc
17762445
2c0bf9fc
f1c82429
1255e064
cc6c0f87
006b4f66
2b480e59
186ffa2b
eff30025
2b47e473
f0b1e1b8
cbb126dc
0b78fedf
cf791d18
ee76f65c
02770063
f38e134d
0788fe7b
d4bc0f93
ea7be44e
04351400
d986f52d
13f3f257
04aff950
e9a2f529
fc5bedaa
3343e581
0a93ec7b
01f5efd8
f9621b61
1116f463
009ef824
e0f41658
fe7ae82c
20fd0545
e39e1d94
e1edf7c4
ba2e138f
eb3bf8df
fb0a383b
f88bf47d
df10fce9
e681ebcf
1dda0c92
f20aed89
f1500576
1102ea03
10e8299e
fa0f1933
e8be1b49
0bc222f4
f1e2fb69
f085de89
0ce5fe56
e9920957
255c1071
ecfc10d4
e76bed93
ed540559
1dc2ef40
0564147f
1896d53f
f86dfb11
e42ef78f
f5d61fda
fdf01a68
f57b049b
e7d9ef80
f0a21fd9
04910a93
f140e952
f790ff76
eaf20e01
1180edb7
0d3ce5a6
f8a5fa16
f2491400
f3660f1c
16c8e4ad
f7c9e24f
06fb10f2
10aa0b44
f4a6e89e
f994f57e
01cd0075
08f5f96a
335c1037
ecb8f3de
e112e361
cfe6f9f5
334efe76
01b7de4f
184301df
08ff0485
d885ff91
e193204f
0c3200d0
065ff920
110c050f
eb50e773
e117f6a6
284e09e8
f910f872
f4c2ece6
fb9ee5c4
08cad874
073efc9a
ead119a2
fd31f71c
15061dbf
ff34f276
1370f9d0
d67bee17
0fd02115
20ef0dda
efb10ace
03b50403
08ee1969
db50f67a
002d1526
02e9f644
27a5fd00
0f8113fd
23981f99
0bddee0b
270b1714
0371da08
eca81144
e7bdfa67
17310253
ebe8d7a5
24d3ffef
24f3d9b8
107b0cb6
eda80136
f3c1e385
017f0ead
fd9dfbe1
0e7c15bf
eca5e723
044503e7
08a6031a
20110031
311af913
f0430b1e
dbeaf50f
01dad938
0558f083
fbf21493
1a430576
1d0df63f
1f1f0a76
f5dfe805
d6de3084
2baeea79
f47b1b29
0e2ff274
04a1e9db
0541ff34
ee9ef84b
21f9f700
fb97d9e6
2bcaf67b
bd820aaa
0def1b3a
ffb0d183
ffc8f178
3031edb9
f9aff895
277ae7ef
eefbe037
e64a046d
13e00396
498114d0
ef772dc9
15c60070
1f9ce11f
f713fab7
048fd4a1
d7b3fcd5
fed3f5ba
d3c03c22
e52f065f
0a7efee8
04c8f2be
2142fee7
f034e77a
00a0f9f8
0e42ec1c
e7c6e809
2686e618
fb03fe67
2178fb4c
16a001df
0b56f013
d87d007d
f87afb19
fbd8d99f
0a9de6a3
ee6ad632
fb48116f
197a0003
09aee3f0
e1142153
07891b48
034a08ea
fa5bc961
e8dfe96c
19b218ba
0050f2df
34440d51
daf10ed8
0719eeee
31d2f5dc
ffa4008b
07d61b87
0ad510bb
e170edb8
f2c0e812
f61b00fc
0448f56a
