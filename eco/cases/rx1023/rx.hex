0946fe69
0e6f1008
0d58f9ee
047b1944
149e09fa
233312af
178dfd92
eb67090f
0cf4138a
15d70652
f695190e
eede04ed
e7020cdb
0d4e1772
f1fcff1f
f38cedf9
e3d41ee7
f4efff27
f15c2668
26820a87
fab5da08
f92ce96b
f940e621
ed42269c
019fde56
fdfa0484
12711b25
cbfb0d55
f305ffd5
18ec1c74
e767f8fa
17f405aa
0371ee7e
380ae593
ef8cd9d5
e37b0e44
f2b701fc
efcdcb24
d2b5f44b
0b1b1615
ff672b34
d09e0238
1b7ff797
d4930cc1
f3c9f9fd
03d9d105
0f371414
e060d6cb
d75ff688
051aeb6f
17870a4e
f806f7dd
fb8de5ce
d0ed2ec5
22c8fa68
133013f9
01d8fd90
0d45ff45
feb912e8
fd4e0567
e396f108
f2d0e022
02f9e7a8
1339198c
fc191a74
f9d8f3e2
070f126b
163df9ce
f9c81e70
f45f189f
feb10e65
2189f45b
0be4e505
05f800cd
078e011f
2817ed0b
ff69fd66
1f4eec10
1c3edf4f
ed93ec8a
e19cfb9e
1e141844
fe110ce9
227cf611
f2e42de6
0b3306c9
0a89f09c
e999fb33
ec60fa2a
04b9f247
03fef3db
166ef34c
f9c1072b
276bfef6
e944d0b6
0655093f
24a3075f
e771f352
0659152b
ef7113f4
ec33fce8
23a6ee90
04e3e697
3499ebdf
ea4fe913
092809dc
fb4b0e37
0954cc05
d98826a7
0592056f
025ffe5d
e87e2821
03931989
00c50c75
027bdf8e
edc610e2
1d10f395
05b40fed
e17ed9d3
0ed7f0cf
f1cced24
e8e1d61f
f1cbe7fd
10520114
1cb0e4bf
01390779
f94b15a0
1379143c
073a080f
f345f566
040b2323
1504e377
ee10f3e0
07effa29
0e75172d
0ada3524
e7fc1e2f
02621433
f8fd1319
08f911a7
220dfa09
09fa06ed
fdac0755
cf66fa9a
e603fe8a
0b41e068
111716c4
d62ce021
fc370c57
d176060e
e5c3f82c
15b7d004
ed36ee0a
0876f50a
da05f218
c0b8d5fb
12b3eaf0
13f61b5e
2b510df6
0d64e102
f397e55b
0abae11e
0b5beb05
0f591ebb
1eaf13b3
ea98f262
0de715db
fb0bfa6a
da431bf3
0be31171
f01a08e3
f58c0712
e59ced57
0edcff6a
d9912081
edc6fe53
0b1e0f6c
e54af173
00fbf751
06c905f0
089b2312
f458f90d
027e009c
00bf27f3
fff9160a
fcc9ea88
cbf8ea54
d8f80278
190ed1fd
0cbad3ef
0a36fd56
02772b39
2287f9dc
fdf32249
08b9daac
097a0d3f
cc3108b0
f82f045f
1c56ddfe
286d11aa
1ed3ec22
fe251321
f01af89d
06c1f6b2
0d5af8b8
f4c40bf7
eef0ecf7
edc5f5a2
33eae8fb
ff9a059c
eda70708
069ce5f2
189f1fa2
01d8e8f9
fd88f0da
09633d24
148b0f99
1467e64b
051add70
0632fb1a
2827004d
fb67ff74
076a08dc
ef87d8dc
f143f879
122cf2f3
ec761ace
e298e682
07e80038
070416df
038801a8
fe66f415
0144f15f
ec1218d1
212ad870
160bea3e
1a502268
0ceaee78
2f58fc6a
f10a0d52
fa45f76e
f7dee6c6
1735222e
dcb3013d
073df23a
0719e85b
f24911b6
1e8a039e
d527fc60
04760cc0
00cee8da
0be5e1cb
e7dfd6ad
15950a96
fa00fbaa
2b710901
e62c0a7f
fd89f0c6
0a1fee0a
fe25e9f2
05e7fcf3
19aaed95
1c680428
0a68ea05
1cf4297e
fbfe0cc2
e306fcf7
fffa1290
ff6ae298
f90022bd
1c9f27ca
db58efda
01b91068
dcbe0b33
1df508ca
0447f851
20961244
f690e399
2d34e12f
f3e51c7a
1a0fff41
007f08a5
f753159f
dfc51c58
eaf20c85
d254f333
07eefc78
068c0aff
f78c11e4
012b1be8
166afb43
0e2717ef
0b4ef9b5
037a05ea
192ed8a8
087ef7dd
f959eddc
0e5ef8c8
f37e045f
0bc1eaa8
e54c133e
ee8cf67d
07f2e716
01d1fcd4
0cb60fb9
0bcccf96
ecc905dd
f29feb47
d0f4f50b
f73a0a75
1341fcc2
f2c7087d
fcb5ffe5
210f1c8d
0bdef576
1091159d
dc9231dd
f1f41207
0474055b
f70efbd7
045af0b9
f6ade92d
0d30f3d8
034c0881
f037d838
0b1ff1dd
d8621a40
1c5a122f
e54409f8
1b4df798
facbf4d6
1d20ea26
15cbec7c
087b042d
1e051167
e4e62586
fc11e8b1
e4aafa26
1eab08cb
08ea021f
0ff3e7cb
05920518
171a189b
f202057f
0cc82eb5
f7960fbc
13ae0364
e89ee518
1165cac8
e8c5fbe4
e6ebe386
0723f854
0416e19b
072620f7
fcea155e
125d0ccc
d6b72c08
1bf7f3c3
ee4513aa
e1151de5
eac60202
244be39e
1cd1171a
fd91e49b
0ac80d76
fbfcebd7
f0f6f687
0d552610
1410f6de
01760556
1a7801e5
fe42f48a
2b64fc7b
f46c1bbf
09fa2530
fa55f84a
2191f589
0860def7
e33adc0d
3a23fc6a
09440b65
fd231a31
e51c05ba
ef3203a2
1a96347b
e347e58e
f3d8da22
f1be0e6e
edd2dde4
08d40779
10dcea08
f1fa22e7
f48ce19f
1399035a
1371e5a4
0530e622
0f9afc50
0b891c79
15dc0968
1845fb77
02a21b32
06efff43
017c1031
f6f116c8
04950624
fbed0872
ff02f1d8
12ea0008
1aa71ece
07430797
e839f974
065c1e5e
eb000966
1e6f03d9
1e1e00e2
ed1bfb62
fa15075c
ed8d16a8
0ca4ecaa
fd41fe6c
ebdfe79b
ffaff752
f761f646
11d801c7
f1b8180b
feaf156b
05c91bf1
334e0362
1139e4d6
211d07ad
f6ed0dfd
0082e4a6
f3b30333
013f0e2a
0296ea02
0dc30231
ea0d15ea
0a562184
0b7bece9
02370788
014912c8
d8e20194
241a068d
021f0b3c
f4bc00d4
0bd0e98d
1202027d
ed43f776
0e7d02c9
1375fae5
fb1f0f88
f0510bd5
19d6f799
f56defe9
f50117e6
faa4efaa
eaafc90e
f7ab1cef
fb4beb6e
080cfdf9
f6ae24d1
1c1d000a
fa1a0924
f3a20434
f01224a6
e7f80949
06de0458
33bd259d
0e44f98a
0d491274
2906fcec
0fb634f1
056def51
b431ea54
1319f2d2
16232697
e19fd802
f2a0fc16
f9d01468
10de163b
f0fd0ce1
f06c0ce4
08e40630
0343ebb4
17bb191b
0036f1f7
013b05a6
fa43e5f5
cb320432
e023231b
1033ce80
f018fe4e
0e0c2a99
11ec156a
0227f707
0416fb9e
f7ab0f01
07bd0aff
f25de072
0443dd81
e9d5debf
1b07f913
00d1da18
1911ef65
1218065a
0267dfcc
0383f3b1
ee6de3e5
0dd11174
261a0e79
072208e0
14ddfb83
eebf0f5b
ebb7e9ef
04c71212
fc1d06e5
e800ff49
e9e914f1
f143e7cb
e6f31fbc
00ffff00
fd0cf445
ee7cdf79
d8481580
2373ef6d
0942efff
0c3ddf5f
fbc3ea02
ebf32e5a
16fb0b00
f850ebb3
02a5e0b0
e1a718a9
14a5eb8c
0f2cf6c7
da2ef0cf
0658ef1c
1e9218bf
fca0f3e7
f1bc00ce
f2b3f0d6
05191d90
0de603b6
14b80a67
eadb1036
e826f80a
fca6e890
1fcf020e
0d34f69f
079fdccf
fd8df27c
ddf5f0bf
11e5f09d
fe2f002a
015f212b
01b8fbb8
eafcec1a
192918ed
f8c70b42
13e003f9
08e503dc
14d9e632
f89dd965
202e0c70
2f48febe
ff3bfe3d
3482f255
f0bad2dd
ea4b2810
1108e990
f4ac3307
cda2ddcd
0cc3096d
116110f3
01af064c
e85e1173
03790b10
f222f2d5
fa09d50c
0b151e6a
0d6eefa5
dab3fd57
e49b00b0
1707d252
fc11e2c1
00341251
021901d8
f3521622
f0c707bc
ea1615e9
f437fe5a
1d6409c4
0eae0694
09ee2a1d
14b60a7c
0ed70fd1
f7aafe3b
10770591
f83813e2
074ff44b
03d40ab5
0705039e
119efeaa
16e21f71
02fa1c73
ee5dfbdf
e14d30ed
0272f60a
fc3ed7b4
044e12dd
1990fc10
e26cf709
f7f7ec18
e87007de
097bf81a
18f61a98
0a961ea4
04550944
ff462eb5
032608f1
08580bda
e580fd2a
0879e938
ea972a1b
f5b1f08d
e497ff2f
04f4f5e6
f5c322a0
019d04b6
0330ee66
0b6c0016
ffbc119d
03d60007
e8e3f7eb
f81ce1a2
d50efa10
f14ec5df
0912f7a8
10ece61c
eb8affce
f31df153
18bbef71
f63c1407
f33b1703
f81bfaaa
f1b9eceb
235bf4cd
06650184
f358f9fb
fea501bd
12e32e99
b0e60b48
00e90549
f8010167
05511381
1dbf222b
ee17fd9f
01eaf88b
fdf80a28
0005d9c7
f4ef15d2
05e90b7a
dbbe00e4
13f717fe
ddcde8f0
07db1bec
ed0cf60e
2a141dfd
1043ef57
ec53d487
f8060d75
ede91e64
07971617
ee042658
f7f51f60
161f0468
e71f1bbe
27a60a57
13a8fcaf
0702d365
f3eddb83
e2c0f89b
3f9609bf
fa20085b
cbbbfbd4
f3dc073d
0e3d12c2
f742f0cd
fdc615d6
0d0a26ae
2201146f
f5ec22a7
056408fc
0790e6e2
0811fcd7
ef19eb66
1ec2de5e
1dd4040f
e48e038a
13b4ea2d
057dff81
f0e0de10
129ff938
068308e1
1b24f8d5
297906ef
e9d4e5a2
1088244a
0c91e8fa
09a4fe6f
f679e363
16ca13be
f032fc43
eabc092c
f2840163
15e11249
06b01783
ee66063e
12b8d48c
f0c1f9a6
06b40cdf
f5d9ffd0
f58bff81
015b0c59
1dca1d5a
22e81f6c
02d20513
17fbfcd3
fdcce6a2
fcee0db6
f0abd743
fc231f29
14310927
ddc7e3f0
f0eb0aba
ee68095f
0b420bc4
e6af02d9
05da2bf0
086403cf
d52cf39d
22741670
f0bb060a
f6f2111f
e8941863
074a0a7e
f2600f62
f662f6e2
17baeaeb
143a08dd
f7aa1005
20ccf060
19f7f6e8
480dcb37
2ae8223c
0e0d205c
f78d0afe
fec1ffe4
08f20dee
171a013c
1906ee70
26c8fac6
2735f974
e340f262
0e8cf09e
0019fe7a
0b25125c
0b570823
ec9fef77
1376d337
2098e74a
df16009e
08e9f8be
088ef1bd
2d64d0a9
f769f1ce
fc00130e
d62af405
08fa1632
2948071c
f34ee81b
fd292152
f511ee5f
fc73170e
06331430
f4a5ddd4
ec8cd08d
f8ccd9d8
f2c12121
199c0f99
e9a90d1e
291c12ef
209c1aed
fa9cfa7b
13f9f765
07bcea08
2101f38b
0633f133
f84bed25
04f2167d
0537107d
dcc7d5f6
0c34f3d8
1610f231
169226a8
0f82ffa1
e7b2fe16
10f71f26
f8d71a0e
19bb0a48
f613fe1a
0f313093
f91b14f8
e4d9150f
0cf7eb84
1a5bfe37
14ff048d
f3e0e7c7
17acd5d2
fd43e5b0
e31cf568
fdc4055f
fe4b13f6
d4ecf3ce
200f0baf
fa0605c1
15a10f26
f5fcee17
1977ff10
fcd3f016
08d7ef32
23a5f2af
edc11c92
ea1ff66a
f848ee00
e312cc26
e1502377
1094fc92
f4dd0816
0b66d958
ffe7f178
0ba30766
0c59f0b8
f1761744
08ee1101
f570149f
139f1c50
f917fa1c
f2bb1b8d
064700d8
0b70310c
053ddd38
007cf8bb
e4befb93
f34b0cd9
1c4712c8
f3b61058
11c333f0
0e47f330
0e89dcb5
ed38e1e0
fb54dccb
02e107a1
e6b8ff49
ea3e22e5
08e12817
f55e1071
05aaf78a
f130c7e1
d7e70083
20c11528
056b1f90
23792092
f8bf0013
29660a1d
ef221d3b
f1b42a3c
e7790615
05760230
e95dfaae
17cfec31
06861975
115af638
212adedd
0c32172e
028de668
269e0d93
15f0e92f
fbd70705
f66607ff
0288f963
3086ed05
2c37f5ee
fe5df11c
f15ff02b
ee11e8d2
e6c2e1e5
042c0c28
e06910ff
e5e91603
fca70714
fe07fc13
f5c01d07
db5a2f57
0afce767
fbfc0d2a
c219312e
e792ed16
33a2faf9
e135d0b6
ce5feed1
0bf1f29f
f9bcd97d
16fbee0e
1f0be203
e8f7e835
0e08f395
0caa0ca1
e186076e
1adfd794
f087ee76
cf3cf823
1544f7b0
00f5f8dd
07e40f08
fcf40b7b
03d1ea29
13e0edfa
0e10efe0
0e2cdf08
e680ec0b
0785c5a0
166e0c51
e3eff0d8
0d9ff0c1
13d710da
f2cdf70f
1183ff7a
eecfe530
0340f094
f1b8d2e0
f00bf852
e504dbc9
d6fbf197
29eaf53c
fdd4ea0d
0fbb325e
016a116a
ec4a1023
c969f418
f49b29fc
05280783
e45d33da
0274f6b6
2579ee7d
fdbc0593
03fe0792
ffee3d1f
037e068f
e94fde9c
15090b29
16bfe95d
267119de
ce81d6ed
e630104b
eafd0e2c
f28cf477
034c13cb
0ef92463
113ff317
fa620fac
e76e0976
f782f3b3
0abd177b
f7321abc
0602f763
1fc401d0
ebabfccd
0156efd1
0cffd035
d862fc34
138ffb72
ef51f8c1
f1e6f995
def111f3
00a01d88
e6752244
046a077f
0220d695
f17ae328
e49af92d
d967f221
f5a801f7
e92de7ed
1deed360
0af5fe6c
f7da15ad
d8221860
090a0cf8
f71403a2
fd1e00a9
ddf41073
23f1f438
09e405f0
f84e08c1
2ee70a42
ee97064b
f725f859
fd13f6fc
dd2bfe6d
f77305c5
0068e6be
fac5dde4
e5ea0825
e41ef3d0
f57d07ef
edccf8aa
fb010908
fe9c07f3
e50bf88c
ee790e29
ef433c13
0cd0f51e
ed89f6f7
33540970
f77d02ff
0b931be0
fff327f2
fb2a140b
e818eda0
1dedf849
ea4a0361
f311122c
1c69f9c8
030ff5cd
