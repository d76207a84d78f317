f60d0824
3655faa0
264b033a
cdcfdb27
fbd01472
ebc80042
0f611d12
dd19ef6a
f634f080
0966e3d5
1eaa178e
cd4a0587
16bde567
e8000edd
12a9faeb
eeb1290e
eb2c131f
d5cce9a6
f57b134a
1001e5e6
04ab1838
073a015a
e8c7e0d5
e2ab0f06
e31bf073
0a3a114f
0aa9189d
e68cf379
fadb0725
f77ae208
0416ef06
10061f92
10501190
f9dbf745
f2f4f60f
d914f9c4
e159d88b
db3b120e
0eab2651
fecd0e91
ea2bfba7
f348f66b
ff50070e
d2fd01dc
e8570c93
ef34f206
021510b2
0bc4e770
f5411843
04cf007d
f6d11342
e31e17cf
1be10ccd
e9590d49
ee28251b
f16ed87a
c9a6ebe2
f26cf5da
f6370d77
1164fa23
0ee5f5a8
fcd9eee5
08a9fab1
0bd4caf6
ed4bf781
d5eefa86
2a7eec53
00ac0b97
ecf5fd00
0bcb22b1
0ac003ce
13550499
01a7f306
e53e0bf4
13440ecb
f9fe015c
0e0f06a5
0babc698
1153e98f
efec1eae
fe660ef7
ffc6e399
00d30ff4
f09b3048
eca80de3
e0acd7a0
fc41018a
0e3023b6
ed59fbf3
f84e1302
16a0d488
f5f61121
03a70c27
25a009d1
0ac902d1
fb670234
2f8521d3
0f2dfab2
f8e8ec78
0270ed8e
247503f2
edc3e5e3
f62fef9e
070808c9
1a260cfc
003f070a
15e4ff71
2591f848
0f231fea
1157fa28
ecf60c80
198de870
01571f35
f3c60fcb
1629fa4f
f1a02cb6
09712144
f5682839
fffaee34
1af4f7a8
ef121263
0c56115d
f8b3029f
0a12014d
e894f649
2581fcc9
cd20f245
f4350117
1511ee30
f71befbb
034719be
c163faf5
fe68fbea
f841e98a
d25feb57
173dddea
c135e21e
edeb0af4
2dd204a9
ee310801
e5cd0bea
f16f27f7
e450e6ea
0792ef83
068f1478
0fed0ec7
10061f48
e3bcfba6
0404fc77
f66009f2
d58af58c
2869f494
cd73e289
ed9fd744
0a18009a
f73a050c
ef8410c8
c6a3fec5
0e1df6df
13c92280
0df5fb36
0ee0f62b
c9560d98
e45b1101
f53ef080
fbacef00
07e82720
18b3020d
11d10d73
08341fcc
03d104bb
15e6fbf6
278a1552
0a81e71e
018d128a
f2dcffff
04b8ef2c
0f6d1724
11b8f7fd
fe6aebd5
f71d1043
ee730790
1a2002d5
1cc5e17f
0f36f79c
ed97fc8c
044a0447
082ffb43
e2cb0ee1
0b25fda0
f1c31135
1165fb8a
289f0094
1ddbfd30
f632f62a
ffc31c06
f2aa1aa5
1829eb94
067bf9df
130ae850
04701304
087e2246
2aeefac1
068c139e
1571ebde
12360f9a
2276fd7b
09962d15
2ffb10bd
1ddd0d9a
07cd101c
ac8e1121
04baf9e1
e4beee43
fedf07fc
fd84ff88
112afeb4
012e0614
e8300b9a
e1c719a3
cdc80955
115903fc
e8f91dcc
025efc0b
fbe30ef8
f358d476
e18e02b7
0c42e2c2
efa012df
189815a3
d747dcef
1378f4eb
d86306e1
f307cf8f
efdef94f
15b1e4db
1cd90255
0b60fa6f
e61a09a3
dfde202d
09130c13
0940fec5
e4a704a4
ed311979
f1f3032f
07e00433
f954fa78
1977ffa3
1351e836
1e2af9c5
fc0e20e4
e8fb07de
f6bf282a
ede60a24
e924ecf6
0f1e1248
003afe82
09d3117c
dceb0526
01a0f814
14cc0598
15b9f5d8
f568e746
f954e4e6
032df9d9
d29e1edd
1a8c07e5
f934f5fa
1abe1936
ee8e1f3d
0df601d4
1abbf184
285de0e9
fba3e6eb
fcb8fa6e
d67100b9
f827eeb3
22c60705
1056133c
0e95ed22
ec18f1e3
feed2e5b
e923f8c4
054d1929
09eb17d1
1f200472
fce12f91
ff2a1049
0007e539
087a0eee
f61a200f
11e8e58f
0f47fa2c
15b01e53
00fb03df
f71921f7
143d0788
01e618c9
f3cfe690
22eb1917
0262097f
ff53fb12
0350fc2b
19820b4f
0d9ae735
da73ccf5
f76cef98
0632f30e
ef041503
d862ec36
0405f82b
ef3ffb06
0832ebe4
e59211bd
114fdca8
f5a3feaf
d50bd6be
0129f2fc
f9f8fe2a
33ecd963
f575ea00
12e5038b
f3ed0a14
13b82e63
29970d31
0b2a08dc
e179f1c6
283a2169
e6ca0e08
05f40684
db3ed5ef
f87400d3
d3eef748
f53c07bf
16ed0d78
fec50243
ef9d03a3
d9f127ee
db69f748
ee0fedd1
0e7af03d
13eff17e
f42c0ac8
f355ef0c
108b0c5e
14fdfb01
0df90ef5
0b12f07f
e74a06dd
121728be
08c30781
d978d23f
002a0b80
fd26e1ea
fd0cfe6f
0f39deec
edafeb71
fc6bff07
0c44fe2d
e3beffae
068bf044
e2931aad
19b7228a
1006e254
2015f529
09ed2c6f
0cb210e6
00adeb7e
fea3eae3
fb5d0323
f1f10032
065042a2
138219f6
d4ffe439
0cf0070d
0f950695
26ac069f
1fecfa98
0c52e650
d66df5bd
1304fce9
d3750f94
12790d65
06eaec5b
f830e05d
f8ba2757
dca7fc54
fb1e13eb
d73df1a8
0cfe293a
fa9d0562
12a10633
fb611b72
0c16e681
f2a7ecde
dfc7dfc0
08ec0d04
eb271d95
0380079e
1b37185c
0874fb09
fae5fd7b
f3771b7c
e1e3e5d8
debcf812
1c250408
fa80f7cb
e054f54e
34230709
d579fc6f
f2d6e194
d9fce1c3
0c30010b
0b1f2c60
28c50fa3
f0890ccc
0b43ffce
07aef367
f88efd43
fec6ef9a
eef40885
0f0df3c3
f700eb39
033eee61
0d7e1e77
d12714a6
0519f561
fe28ccfa
115a0afa
ea05cfb9
df960877
fa9a2903
15db0871
06d3f56d
0b4412e1
ef68064b
ed85f93b
fb9010a4
1a1803b2
09fbe080
0844e922
1be7f92a
0de21244
e8dd0932
f5f01e77
0a810f7b
051deee3
d18e2455
f80d0346
0c380fb3
fd53f2b4
ee520e85
0d2f16ac
dc5e0034
f8b6ed4a
f181e77c
f94e32db
179d0b7c
e0a6e2b3
108bf3ac
0e3ffb62
e80e0f93
ee3cd981
f841e7c5
da19f421
f357f584
fb3bd571
e88c1619
d4acf023
041bf371
f9ba2cbb
d5e4f9b9
ee2cf5bc
e10ef7c4
0324e8fc
21aa3745
df271407
13b8f2d7
05891832
e7bbe487
208f12b6
d65f0041
ebf20145
e87b12e9
07681c85
e350f5d9
06ae0c14
0994c8b7
0e2e28ed
100cf305
0bb702c3
067f111d
ff6f0fb8
d7e41324
f7f81ec7
d2881a81
fc2eef08
feb1121e
2f9e12ae
d43cefc3
e6f3f95c
e12c140e
ca4af65e
12b9c7c8
12252212
05b7db73
dd4422d0
1532fbb8
d9a302f9
ea81f8e2
1000fa85
23871fff
f2cbf58d
fd421749
e80cf680
fdc5fffb
e7a4eeca
0c23f848
0a6d1f2d
0ceee9e0
c43805f2
04d9e5b2
1577303f
1298e3fe
117d0130
3757ea8f
0283f864
1ff61764
f27a04b0
0896f99d
ee7f173d
e320f35a
0189fa7c
ed2b12e8
f7121f7c
00a6f858
dc2fd800
14e5f3b3
240916ae
0429f24f
f55ee065
f6bd237e
d01b2661
114b0715
097c0ce9
1b50f1df
f588f33e
13371b94
f1e204d7
e3f51231
e896d840
f47104c6
d7440851
0b93fd25
e9580d92
0727050b
e99f3223
0518fe99
0b8df1a5
e1c1e21c
0622ec45
148cf3a1
18460839
e99324a9
fdf0f2be
ecd7d3c1
e36df112
ef8ced36
ed8803ed
d76cf6bc
3420fb11
0ab7fb85
04b4496c
f38eefd1
f89813d3
2d17fe2e
fbd2ec5d
f0000298
f75ff227
0ab02056
22120eb7
f34c17dd
0ff7ef32
e6d4f661
faa1fdb2
0c5b15bd
fa710db4
f5e7d535
05b1f4a9
1d3cfc4e
171c07c5
216706ee
0b6002c9
03fc188e
ff420216
ff74d195
ef700935
24461a90
f0d71357
3bdff5f8
ec20f59a
24cceb77
160d261d
0b3b03bd
f8f5fea1
e1af0edf
1ba1fa35
1c3701fe
e0cbd949
f5eaeba3
0a070779
cb9507d3
08bfe5cf
06dedfec
078c0916
1366fb39
17d2e974
1c630220
f271e04d
e791002b
032e18e2
2e7d16c9
ec22fa58
0122f560
fcb4074f
f7c1f247
0ea3e644
f0580aed
d2a7e531
16570464
f56914a8
d96ce9ac
fef5ff5c
1577fcf0
e6b81b1e
edd20206
0c440b1b
0f6e38fe
210c0263
e09ff44a
190beecf
fc72ef14
0c13e3b3
e9a01e55
007c0090
ea6808e0
e5d30198
1119fae4
1ccb1077
df571fcf
d70f14a0
0edd1708
0a5aef52
16722014
f32aee61
db17ff53
0d1a1b7c
14fe1227
effb3bca
eef1ef16
f649f1ef
e702180b
d890abae
0e38ff8a
023afa71
eee414a1
0c5f2412
1c61002d
f1cd22f4
1f2117dc
09f2cbe6
f90dee90
f277e906
ee63ff28
de1f032f
092aea99
f864fca0
056be43c
ddc500dc
eb7910ef
fa04176a
fa340297
de770a25
4f812eb0
1fdac6d1
2773eaf1
e8cf1ada
f4bbd88e
f57ff10d
11511fb7
0cf81298
05660740
fae50e0f
fc9df166
fb8e1301
fc4addcd
1af0d8af
19a90694
de62f1f8
0c00e751
02ade749
26bffad0
17f31a36
dfcaf7cd
196406f0
d8080199
0091107a
ee19f41a
0ef3e81a
fa1814b2
f7b4febe
0923ff53
f63ae7de
03c6dfc8
0c160f2e
0fcbf646
f9e0ef96
0bd4ff7b
0a390c91
f192faad
2034f22c
e49be290
0f65ef5d
0723e50e
e67bd04e
0ba017cb
e768f085
0aa41747
e9bc07c5
0e9def78
ec8af16a
021dedca
0bfdf6df
0a2f1eea
fabdf3b5
0562070f
0099ffe2
00712732
fe94050d
df220267
ee84f100
1b6b2a5f
fa1e3a70
0c9d07ff
116df474
07452054
175403bb
d6b6ff95
1bebfa9c
fe87e670
1de91ef0
cbb7d8e8
f7c81967
e00813a5
e2afd217
f063126d
ed132396
e36d0da0
0c42099a
d04e0c36
14840695
20c9fdf1
0dc3e51f
0085fca4
eef8f863
f35cff7c
05a4dbcb
198be034
ea1eede3
1913da4f
0ebf07b0
046d00cf
cf3d0a54
0445f60c
fd491f98
12b7199c
00a21779
d8f0ee34
37223c2d
e7ea12f2
fb05ffc9
1a281c8a
0ca609e9
0cd40582
0a37152f
d9eb12cb
206d1534
135df8b2
145dfbe9
10c6f6ed
25dc199d
d9480762
118d0024
f349fad6
011ec877
f9821058
f6e0e0ea
f4c4db19
f03de6f4
ead3fbb7
f3760787
fddce126
0cd701b3
e56ef65f
1904ee4d
d72a033c
eefad2b8
e8fe0637
0c6c1045
14050897
fafe0ebb
f4c8f34b
042de9d7
f76bf5bb
e14d08e4
20d5fbb2
f768ea3f
f6af0cb7
044f2747
f3fb0f6f
f622ed9f
fb32efe1
df52f9f4
e6c6cf97
17fd20b3
143cf4cd
02b41669
eba81b65
1f8a02ab
167af55d
f8dcefaf
213306de
03d4fe4e
08a5ebe8
f40bf83e
01a50dd5
fb59e5e4
cd0effc6
281b10f3
027e1006
fb790f89
077d019d
20bcf787
1e770aa2
eae00c29
011dffe3
e3b400dd
2117ef91
1cf50e1c
0bdcf039
1f5a0e70
1a25fbf8
25cf0e51
0d7b0ddb
e6bbf8b9
dc35d6c9
083bf69e
0977f218
2ea920e6
ff6f1afa
0e71f342
187f0cce
d2c6ccff
0c31dd75
fb950ae1
1fb7f19e
0e59edc7
3382fe35
f808dd8a
02cb1d51
db6bd77c
e54e0b7d
2dc0190b
fefadada
052ffb6b
e6800347
fbf4ff5e
f5f423e1
fd1ff2b2
e6d4e5bc
eefb1461
f9111518
f071018f
23f60663
f2dd263c
1f6503c3
f287edd0
f22c1a5a
fc91069d
09f9244f
10a9c34c
1f540a92
193cef2f
fbfaf396
0eecff17
e97bff59
018cc5c1
2581067d
0386f0be
f84a126d
1c1ef352
f9df0ddc
f8f3de47
f86f1b43
e5c202a4
0fbf0abe
169b033b
e652c300
18a7fe83
e177f8c6
064b26d4
ee13f337
e870fb92
03ece9dd
fdb1fa69
f4d62800
e447f69d
f3392910
ebe1feca
fbc60080
0e5b02e7
f0efe17f
e5cbf5b6
09a3fac9
f145fe8f
e3710659
fa361379
f5a0e93d
f1e818aa
1448018b
21e4f056
f03cff7a
dd3aea93
2503f515
042a12a4
deb2fc26
0467e002
05dce915
d4fdf60a
f1bd0c57
07240582
efb0ec7b
f672f910
0bff0a3a
f142e118
f1f018a4
f6b60f1f
f8950115
ebef17a6
ef3ff89b
23e5fc00
3fe9e691
ea2a1df6
fc14edf3
03c200df
e7aaf6c7
eef904ed
093f0413
ed36eff1
f721118c
e54d004a
05b8f538
174f0682
cd2f178a
fb73db26
069f1e47
fcaae77b
efc6e281
f6e00803
09241826
e54200c9
f745f76b
ff2de496
ddb3e45c
04281488
eaf11ba8
fca00525
29cf075a
18f2f822
27e80932
1f54f0fd
e4a0de1b
d05600e9
13cf1ff4
f663e4c3
24cfe309
eb0f0d31
051af77a
f890189d
f72ceffc
15bbf4a2
eec7fd3a
1faf0a26
03de1a56
fc92eba4
029c1c0b
e26ffa6a
eb01f2fb
20acea68
13a1060d
f9acf954
00b40efe
ff47fd3b
ee2e097b
eb1fe958
f36cf9ee
f610222b
09b22562
0c6014af
e7ffe136
04c904cf
011df70f
ffdceb40
f522f0d2
01e6f5b5
c3abf76d
007ecd9e
18711200
1cb22a95
0b42e665
e982e9c7
12a2d592
055cf4ca
ea7cf840
d6c8f03f
e13b0b4f
14c4f0f2
debf1197
daa8f88c
e3ac192e
19b70fd2
f31716e1
e54ef3bd
15abf4d8
fa200c04
