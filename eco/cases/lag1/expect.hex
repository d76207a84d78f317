0001ddf6
018b0019
00ebfd3f
ff63ffbc
fd3dff31
ffb9ffdb
005900af
0144fe9d
fed2ff15
fee70024
00a9013d
fefc01c4
005eff75
00d3ffee
fea10089
017bffbc
ff85fe4e
ff4f001a
ff9d0172
00b7fe84
0080fe78
00d6ff88
0101007f
0167ff78
ff7bfff4
ff5301b1
0191ff3e
0049fecf
00d001eb
ff73005d
ff6e00e0
ff44009e
0065ff9c
009a00f6
ff7f0043
027800c7
005a0167
ffd8fea0
001100fd
ff20ff74
ff92ff5b
0101000f
fff10079
004e007d
008dfece
02eeffe1
010601d7
00fa0118
007900ef
01c30045
01f7fdde
ff1c0050
003c0037
009b000f
005fff33
0088007f
0005009f
0188feca
ff510063
ffd3ffd2
ff8c00c1
007200d2
00ccffb1
fe26ff43
fea6006c
ff0bffa6
ff910104
0028014f
fe75004b
00c500d2
002bfdcb
00d00018
ffc800a7
0066ff5b
00e1ff19
fef3ffef
fe4aff0a
ff600028
ff8bff20
00d50053
0097fe64
000dff9f
fd280081
fe91ffd6
ff87ffed
ffcc0105
015fff82
fdcbff72
001600e3
ff28ff1c
ff92ffab
ff8b0016
0047004b
fffcfee1
ffeaffe0
0293ff1c
008f0088
ff96017d
ff6800a0
019c01ba
01b5fecd
ffe9011a
012ffde9
00b600f1
ffacfea7
0078ff14
ffbe0160
ff280106
009d00d3
017400aa
fd25fe9a
ffc9fed6
ff99fec5
0079ffc2
ffe1fefe
ffe6fefd
003d00a5
fe7d0050
ff7801da
00de0033
ffe2fff1
003f0129
ffbeff72
0033ffe6
ff750104
007b0103
fee500cc
00a5fe49
00b7fe80
fdfc0065
00b800a4
ffc5ff51
0134fec8
01b2005e
ffae0217
ffe5ff60
fefd0007
ff8d0008
fe5efe42
ff770016
ffca00d0
ffd2fe58
ffbc015c
feebfda5
ff95ff00
fe09008d
ff1fffc8
0121001d
fe7902dc
00abfe4d
003402a1
ffd2ff85
01b7003e
0131ffab
003701f2
ffbdffc4
0057ff19
fe82fe52
0020ffe1
ff86006a
ffb101b9
00aa005e
00a4001b
fefaffaf
febbffba
ff72ffb7
0089ff67
00cc00c7
00c2006e
00cc0088
fed8ffa3
fe2bff1f
002b001d
ff7cfe7c
0030010a
00d401c6
fe30feb3
fefd0094
ff1bffc2
014afe3b
016affef
00e0ffae
002efe63
ffd7ff61
00760033
ff3bff8f
0058ff65
007bff1a
fdd7008f
ff00000f
0029febb
0064019d
fffffeb2
00c10083
ffc2002b
ff8c001a
00b8ff01
feeefe57
ffbb0188
ff190136
fe9b0206
0039ff63
01df0100
01880011
ff79009a
00c20057
0061ff0c
ff68ff31
0162fede
00e1fe99
ff4cfe5e
feb7fee0
ff9c0145
fff500e2
fe9cfe9c
005dfe50
016a003b
ffdffff0
0002fed7
01a200d9
ff9e0025
01c7fefc
fe400061
ff9aff89
ff9a00b4
015100a7
fea3ff43
ff1c0026
ff1aff36
ff4e001e
fe7a0220
ff4bfe29
ffe5008a
0046fe2e
ff850031
fdf9ff28
ff1c00eb
01750076
ff4002d0
fdca0019
0089012a
ffacfef4
004aff9d
017e0079
016fffe6
fdaf007f
ff10004a
fe1efeef
fe6f0056
ff0001c7
002b008d
ff590005
ff61ff76
ff11fea8
ff1ffeea
fecf014e
0138fe66
00b3ff2f
000c0067
00c30256
ff8b0016
00b40132
003d0030
00dbff64
fffa001f
01beffa1
018500c4
0005ffe8
015b0134
fe39ff27
007bff9a
00b2008a
0051026b
ff8effa5
ff2f00d7
01aaffde
00240207
010a002a
01b00286
005100b4
ffd5fe93
00d2ff51
00ad007d
00430080
0012007f
014efff4
004bff2f
ff38004e
ffe9ff39
003efee8
01eafd0b
00ffff86
fe9b00ad
fe17ffcd
00830003
02070157
ff03ffb2
005d0025
ff0d0057
ffd3ff9e
0169fff2
ffa4ff1c
ff2bffd1
fea10034
01450065
002701f8
0088ffa0
008b00b3
ffc4ffc5
007d0086
fef7fe6d
00fd0166
ffd4008f
000b0124
fec90120
0168ffec
000e001d
fe290080
ff86ffcb
00140135
0063fdd2
009cfecb
feffffb5
ffc5ff98
fff5ffec
0217014b
00d10093
ffdd01f3
ff9bffe9
ff67fe20
ff74028d
00610110
ff84fec3
ff51ff51
0174fefd
ffaf005d
fd6fff99
00f8fffe
ff26ffea
ffbd025f
fe67fe33
019f00ad
ffd8ff18
fe8a007b
feb8010d
00960057
ff660366
002c004a
005f0051
009dff0b
010eff53
ffbeffbd
fff8ff81
0031ff74
ff79fe83
008fffd8
0001ffc6
ffa00017
00b7fff6
0049ff30
ffcb0080
016dff9c
fe6bfffa
ff0d010a
ff9d0063
feb5feff
fef6003d
016f011d
00e2ff4b
009ffe0c
ff4d0020
ff4dfce8
fe78ff94
0134fee5
ffad01db
ff81ffc7
003b00bb
005cff36
00b5ff9b
ff02ffcb
fee6ff3e
ffc2ffe8
ff0c0021
00320131
ff0bff74
ff8d006f
ff4c0107
ff55ff42
0004002d
fd4f00ba
fdbf0001
fed8fed6
febc00dc
005b00f3
fe6bff64
00700278
fe50fedc
ff64000b
ff87fedd
0016ff11
ffe8ffa7
ffc2fe79
00a1ff75
ff4fff86
003201b8
ffe200b8
01af01eb
00b6fef2
fffa0104
ff7700cd
00e9ffb6
fdf7fef7
ff22feca
0077000d
001700a4
00d8009b
ffd5002e
0002fff1
ff7c022a
ffaaff6d
002dff1f
ffc5ff6b
004cffe1
fffefe78
ffb1ffd3
0115ffdf
ffc9fe19
005f0205
fe5effc7
00f40287
00f8ff91
00d9018a
00010054
005f0099
ffc90156
0168ff6f
0129ffb9
fd26ff6a
ffe5ffd7
ff9aff6c
00040030
00efff93
00f3010c
0076fedd
00490188
fffe00f7
ff63fffb
0066ff48
fe07ff3e
00d2fe8b
0114ffca
010d0036
00660164
001cff8a
006cff84
004900a1
00730012
006c0057
ff5800e2
01810092
01060158
0032fe13
002dff92
ff6eff4e
012e00f1
ff900046
ffc9ffdc
fec5fedc
fecc0188
ffa3ff8f
ff75ffe8
0100ff68
fff2015b
ffd7ff18
007f0127
ff2cff76
00490129
0029ff8b
0092ff40
00f3ff3a
0041ff4c
00890073
fdb2015b
ff44fdc4
ff670005
ffbcfe52
009b0117
ff440017
ff95fe6c
ffe0ff67
00fcff34
009b010c
00f2fe00
00d90157
00e2fed5
0125001a
ff88fee4
007afeda
00f50024
00eb005b
01d5ff5d
ff84ffe7
ffb7016f
ffbcffd5
ff630030
002c00d5
fe84ff4c
00090056
006a001c
ffddfeb3
0050ff74
ff12ff82
01d50082
003cfec7
0089ff7b
fee500f8
00ebfeaf
0163fff8
015b00f1
ff51ff98
feb000ec
0184ff53
ff1d00ac
ff6d0163
010b00f6
ffa7ff0c
ff42010b
0119015d
01e100e2
ffe10103
016e0058
0067ffe1
ff3f02bc
ffbd0111
ff9a0019
fff00143
02580091
0083feff
00c7005e
0096ffa0
00b2ff8a
ff09ff84
feefff88
0181fff6
feec0001
ff210101
006c005c
fe8d0021
0095fe48
fddcff4a
ffae01cc
01510017
ffadff49
fffd0042
009600a3
fe21ffd6
ffed0240
003bfffe
ffef0011
ffda00c0
ffd8fe65
ff44ffe4
ff7eff58
007afd18
0114ff74
ff3fffae
ffea0112
ff0afef4
004fff6e
00510052
0143011b
02ed00e3
fef3fef5
feeb01a1
ffc2012b
fec50101
00fe01f7
fed900b5
ff1f003e
fff80128
0126000b
ffe7ff9d
ff750026
ffc5ffae
000201e6
004effd4
ff93fef1
0187fef7
fee300fe
ff33ffca
00f00145
ffed0161
00eaff2f
ff86fed7
ffd600b0
fe8bff69
017a005b
0084007e
012cfe85
ff96ffcd
00490215
0327ff38
00d8ffda
00a3fefc
00a0ffb6
005ffed7
ffe40012
00df00d7
0097fee6
ff5f019a
003500e4
0150ff1e
011f01a3
023900b1
ff9000fc
fe33ff35
000bfdda
00e200b2
ffb7013e
ff1e0016
012d0078
ff48fee0
008d00aa
fe49feea
002a0159
000000d5
ff400075
00230107
ff98014f
0033ffc5
01e7fdba
ffb1ff92
02930102
013ffe63
ffb50048
fff3006c
ff9500c6
fffa0071
013d0178
fff0ff10
00b3fe6c
008400c4
ff9e000f
fd7cffb1
02a401cd
01df029c
002b00dd
fee400b5
fdf60081
ffa40312
ff5200e7
fdaefe9c
0037ff13
fe16fffc
00af0086
0104003b
0022ff12
000dff4d
ff0c01ea
011200f3
00b0ff31
fedefee8
ff81003f
ff8601c3
0112fff9
01290097
ff38ff89
ffe60018
feae0068
ffce0095
008600a6
02bc0149
0029ffd6
0179ff7b
ff23fffb
ffc6fec7
00c3fef6
ffe9ff79
006a00df
0010ffeb
0008fff4
00b1ff96
ffed01a1
ffd2ff1e
009f0126
01d6fdf8
0072ff73
0051ffb8
fef6fe50
0048ff2e
00d100f6
feba0077
0111008a
00c6ff81
01750059
ffbaff1a
fe53ff14
ff3bff6c
0010ffa2
fd260087
fea6fef5
ffc70135
fe39ff88
fef0003a
007cfdd6
ffedff62
ff34ff87
0003007e
ffceff33
011bff29
ff0eff16
01460019
00e0ffbb
01c70114
000ffeb9
004aff0a
00320023
fee3fee6
0044ffaf
006cffdc
ffa8fec7
ffe801bd
003e0021
011dff96
00540019
fe3b00ca
00ccfeca
001e0270
ff710019
ffee0078
00a100f9
ff0affe1
fd6dfff3
005e0124
ff29ff7d
002500ac
00f80028
fdff004e
ff50006c
ffeffeac
00360134
ff3e0047
feaa000b
fe70feeb
00a00138
02f50091
00cc0054
00400008
fff8feb2
017fff59
006e0135
0038ff35
ff1a00c2
ffa4fffe
013100a4
fe9c0084
01ef004b
ffe5fe1f
ff7c0084
00c0feaf
ff02fec3
0072ffff
00c0009a
000dff02
feeb032d
00a30055
00370054
018600e2
01ecfef3
0116009a
0221fec5
fe87ff07
00160037
003b0032
feea00b5
00580132
009a00fa
ff0effd7
000fff64
01d2007f
02caff15
009afe7c
009b00da
ffe200de
002fff66
fef2fe75
0109ff80
ff6dff05
fe58ffc8
005cffad
00a0014d
012eff4b
fdcc0031
fe82ff9c
ff95fd40
ff7a00a6
004200dc
013bffef
0094ffa9
ff6ffe99
01100079
00ae0092
0105ff9c
ff9d001e
fe01ff51
ffd5ff06
fef3003a
ffb3ffc7
0187000a
ff6a009c
ff2eff82
00400125
00c300dd
fec9ff21
005d0118
002d0121
fe720191
fd940065
ff4cfe75
ff04fee8
ff63ff76
000f0066
ffffff6c
ff7bff3f
011c01dc
00210089
ff51ffec
fe5a00d7
004f000b
febeff58
0089fd5e
01e4007c
ff21028e
ffa3009d
ff7b001e
ff32ff81
001efee0
ff8f002a
fd970178
ffa000e7
00cb00f3
00d20050
00ff00bb
ffee0055
005b00a3
01ea000c
fe2f00e5
00d5ff5b
ff57010b
0091ff36
0142ff6a
00ab0089
ffdcfda3
0070ffac
014d007d
ff060094
ff9cfef6
fef1ffdc
005b0170
0098ff30
ff01008f
00e6008b
0170ff36
007e0096
0100008d
fec3ff84
fed902b2
00e6ff47
018effe1
ff4300c6
00600027
00510161
ff0efe7e
ffeafeee
fdbf00d6
02420003
ffe6ff9f
ff7700a0
00b40140
ff62018b
ff5d01e6
00b00143
00d3ff4a
00d8ff5c
fe2bffe8
ff65feec
0056fffd
fe6dff6e
fe59ff91
ff6bff9d
fef9fee1
fd3301ae
002dff03
fef50050
ff170031
008401ed
01df008a
008b0060
ff5cff1e
017b00ef
ffdaffca
00c800d0
ff030193
fef50044
006dfff1
00890003
00d9ff94
fea400a3
0043ff53
ffd60080
ffa10031
002afd6a
fedcfdf9
ff7fffd6
ff03ffc0
ff7dfe87
00a8ffc5
fecbff9c
00d10074
ff99ff66
ffcdfe41
ff1b001a
0086ff67
ff8bfeb1
ffb4ff8e
ff640030
fe410017
ff5800a3
0050009a
014ffe62
ff3b015b
00a90038
008efded
fe76fe78
ff730189
00a3ff0c
ffc50092
ff360081
ffedffbc
ff11ffe9
00f101a9
ffe0ffdb
007b00eb
01baffc7
0054ff7b
ffcbfe4e
ffcc010a
fedc0136
ff5a007d
01e8fef0
0182fe23
fea000de
011d0012
fe73ff9b
00b60115
001f00af
fefc0126
00a6ffc1
00bafff2
ff55008d
ffebffc5
00d1fede
ff5a00b1
ff8efe20
ffe8ffb8
013b00f1
ff2bfe88
00df00e4
ff9b008e
003dfe8e
0122ff26
00df00ad
0281fea0
01d20213
00c8fff4
009700f4
00d5006f
003f00ec
00a1ffd9
fe9effdc
01d600e1
ffcb0139
ff4600b2
004800c5
ff28fdd0
010fffd1
0140fff2
004dff49
00d8ff3e
01920021
fe08ffa6
00b5febe
ff6bfebf
0029ff5c
0027ff97
00d1fed8
003efea7
00aeff93
001fff5d
ff8cfe51
fde9019f
000f0059
ff72fe6b
014bff6f
fff3011d
005a0048
ff930011
fff5ff42
0030fef1
019e0259
016001cf
ff7c0256
0186fe9b
ff720101
ff020177
ff750040
ff4a01f3
002aff6f
ffcf0011
013aff90
fe9ffeb1
01900099
004effc5
ffbcfea6
0111ff2d
002a0086
fffb0005
008cffd0
ffbe0020
ff18ff78
ffa8ff4c
ff80ffaa
0029ffff
ffa1009f
ff82fff0
009700aa
ffd0ff61
ffe700b8
ffc8ff5b
ff7aff85
ff1b00a5
0001ff72
ffb90043
0032002a
ff75004d
00540026
004a0043
ffc8ff91
ff5fff10
ff9b002b
005dffec
fffe0025
002bffe2
0054ffe2
ffd6ff84
ffff0010
fffcffb9
ffd7ffb2
0002fff8
0020ffa8
ff9c0036
ffe900a2
0039005f
ffb9000a
ffcdffcc
ffe5ffd9
00b9ffda
ff7a0060
0061ffe6
0061ffce
ff4c0018
0028ff81
0074001d
ffa7ffc2
ffc80019
00630086
0023ff4f
00bbff83
ffd10005
ffa3009c
003b0039
0000002d
ffa6ffa1
006f005b
0002fff5
fff1ffc7
ffe0ffdc
000a0019
00220020
fff8002c
00930017
003dfffa
ffc10051
ffd10066
0021ff7d
fff20041
0049ffdd
ffde002a
003e0083
ff9a0011
ff840054
00450056
0022002f
ff520125
0046005d
fff90002
ffe0ff76
ff46000e
ffdf001d
0026001f
0076ffdb
ff34ff91
005f0043
002affc6
ffab00c1
ff910038
001d0047
ff9fffbe
0006ffa4
0004fff1
ffa7ffbf
0047ff1b
ffc30032
005e002e
00530097
006affe2
ffa00036
ffc5002c
00570011
00730022
fff70043
005dff70
ffdb006f
ff890056
002effd3
0006ffc1
ff230056
fffeffee
000c0022
0053ff4d
00b5ff43
0099fff1
fffc0051
0001009f
0087ffbb
ffce0065
00110093
ffe20013
004b003c
0093ffbb
0026ffb6
ffe2fff2
ff8efff1
0020fff2
ffc3ffd2
fffdffba
ffde002b
ffd8fffa
ffd7000a
00270052
007c003a
003c0058
fff6ff9c
ff82ff68
ffebffa1
00210087
fff6004a
009400db
0000ffbb
003c0107
f9b0067e
ff7b00b4
ffb60024
ff9b0027
ff82ffa4
002d00a3
001bffa0
001f0004
ffbbff91
0069006a
ff48ffca
003b0044
fffd0010
00e2009d
ffdcfff1
0051000f
00b200c3
0002ffc7
fff1ff70
ffd40033
ff8ffff9
ffe6ffcc
00320078
0026fff2
00050047
00110047
00730052
0016ffcc
0018ff78
ffd6ff39
ffd90006
ffd3ffa8
010f006c
ff720014
0014ff97
ffeeffee
ff95fffe
ffd4ff8e
ffdeffa8
0068feec
0032ff8c
003b0001
0020ff83
ff75ff84
ffeaffb6
004d0021
001cffb4
ffacfff1
00570079
001fff6f
000fffe3
ffb2ffd6
ffc2ffe5
ff650034
ffec0097
005b004c
0026ff90
ffef003b
00edfffa
0090ffb5
ff200004
002cfffb
ffd10048
ffbf0020
ffbc007c
ffdaffe8
ffb9ff4e
ff560061
ffc9001e
00320034
0029004b
00510059
00590002
ff7afff0
fff9ffff
ffb50028
00310005
ff9e0051
ffb8ffee
ff7d0040
00ad0045
0070ff95
ffd40057
00510007
ffad00be
ffb2002a
00ab0074
007cffe0
ffb3ffd1
ff9b004a
ff7effb6
0041ffc2
fff30032
ffb70029
ffdaffbe
003fffd7
ffde0073
00810079
ffde0033
ff7fffa0
005a0070
00810062
ffd2ff55
001b005a
ff5f001d
007b0018
ff13ffa1
ffedfff4
0040001a
00ddffd0
0032ffbc
ffe70048
000b00c1
0090ffde
003a0082
ffe2ffd3
ffcbffbe
007aff8a
ff72ffcd
0023ff7e
001400c7
ffb8ffbd
ff8effe2
ffe5ffde
003a008b
006d0003
ff9f0020
fffb003a
fff9ff7a
ff31002d
00560032
005affd0
ffd4007d
0031fff0
ffbcff94
ffe40038
000bff05
002affd2
ff19ffe9
0017ff70
0031ffbd
0020ffff
ff92ffcd
fffb0032
ffacffb9
fff5000b
ffd70003
ff8f0083
fff6002f
003a005e
00700020
fff8ff91
005bff9d
0078ffe0
0053003e
006e0048
ffe1011c
00a00078
003e0022
ffc40036
ffffffbf
ffaefff2
ffccfffa
ff80ffb7
0038fffa
ffd10049
00290041
ff62ff95
ffe4fffb
ff6e002b
ffaaffda
ff5b001b
ffbb00c0
fffaffe9
fff5fff9
0076009c
004effb4
ff6e0073
ff7dffe8
002b0004
0088005b
ffc2ffec
ffe6ffd1
ff6f001c
ffdfffaf
ff6b008c
ffd9004f
ff49004c
000dffb8
fff3ff98
ffec0072
0075ff9a
ff7d009c
ff960027
009b006c
006e0078
ffe9000d
fff7ff7c
ff6a0095
0063fffc
00080001
ffdd0010
00900021
ff9affe5
002e0010
ffc0ffc0
ffb3ffbf
ffeeff9c
ffa9ffc4
ffdc000e
005fffcc
0025ffe2
ffea007f
ffd3fffb
ffaaffdd
ffd90040
007b0084
0038ff5d
001fffe2
00b00018
fffb0033
ffaaffc2
ffc30077
0010004a
005a00b5
000b006b
0010fffc
000dfffe
ff94ffea
002900e2
fffa002f
0019002c
ff72ffdd
00520060
ffc8ff99
ffd9ff7f
002bffe1
0067ffe3
000eff92
ffd0ffe1
ffe3ff7c
ffa1ff6d
ffabffb3
ff99ff4d
00240059
ffa10052
fffbffa6
00a0001f
fff40014
0018fff3
00290053
ffd1ffe9
0033fff9
ffaa0004
002a0018
ff6b008c
f9220636
ffee00b2
ffdb0022
fff0005b
ffc10064
ffcafff5
ffa70007
0076005a
00260046
001e0081
001dff67
ffe3002a
fffbfff7
ffe20037
fff7ffcb
ff3fffaf
002c002e
008e0054
ffd6007e
00bfffb0
ff92ff6d
ffedffda
ff6a0049
007eff22
ffba0034
00160007
006f0066
0091ffda
ffa60027
001fffbd
ff99ffe2
ffbd001f
00090023
fff60038
ffc4ff72
0006ff97
ffdb001f
00310067
002affd1
ffd80023
ff1a000b
000200b0
ff79ffc7
006d000a
ff5cffa8
00930086
ff3f0021
ff55ff35
ffb1009a
00020034
ff9dff7b
00e40019
001cffe6
ffc6000e
ffd3ffaf
0021ffc6
00020012
ffc1fff2
002e002e
ffddffb7
ff81ffb3
fffbff5f
fff5fff3
fff8ffe8
00940006
ffeb0045
ff83ff66
ff810060
004c006c
ffa0009f
0045ffbf
ffcfffa9
fff70059
fffb0021
ffacfff3
ffc70098
0078000e
ffb5fff2
003b00de
002dffb9
0005005d
ffb10016
ffd80001
ff98001c
0044ff5e
ffe5ffb7
0025ff96
00140013
ffacffa1
00260049
ffad0040
0032001e
0049ff8e
005c00ad
008c0046
ffa4ffd6
ffb9fff0
fff00022
0060002f
001afffa
009aff8e
fee80018
001b007b
ffa3008b
ffb40019
ffe00049
ff830019
00080025
ffe1ffd4
0005ff77
009dff85
ffd1ff73
ffddfff1
0028ffdf
fffbff57
fffcffec
ff95008d
0062fff4
0052ffbd
ff88005f
00880053
006aff8c
ff68ffc8
001f0058
ff9effc9
ff8bffd3
ffceffe9
002200a2
ffc5ff8e
ffcf002c
ffecffa5
ff6effba
fff300af
ffe4ffc0
00670030
ffd7001d
ff46ff66
00b2000b
00610043
ffdfffff
ff69009d
ffb40043
ffe9ff9d
ff5a004d
000c0038
ffd20066
ffe90137
ffd9ff4a
ffbd0009
00330006
005f0060
0017ffbb
ff940000
0042ff4d
0009ffde
ffc6ff1d
0004005b
0015ff23
00a6ffeb
ff980055
ff39001b
00beffa0
fff00010
ffacff65
003aff8a
fffc0056
ffc60041
ffdc0047
ffd7007a
006cfffd
ff890002
ff680071
ff9dff95
0033ffc2
003fffe5
0073ffbc
0020ff9c
ffc6ff95
ff51ff6e
001e0024
fff40066
fff8001b
ffc80018
ff56ffde
0006ffee
ff850016
0023fff7
00680052
ffd5002a
ffb4ff8a
001f0004
0035fffb
ff87ff9a
ffe40079
002e0026
000100a6
00160032
ffda00aa
fff7ffec
0014ffaf
ffe500b8
007cfff4
ffe60043
0081ffc9
0031ffe8
ff440089
000bff9c
ffadffc2
0061ff83
ffe3008b
ffc80052
0037002b
0035ffe7
0035004d
ffa2004c
ffa3ffc8
008aff30
ffa6ffa3
003cffba
ffb40062
ffedff12
00260044
ffde0007
ff80ff7d
fffc006a
ffe4001c
0004ff92
ffd80018
005c0009
ffcc0039
ff86ffe7
ffb60068
0080ff5c
ffb8002e
ffd3002b
ffcb0026
008b0039
ffca00b9
00b90014
ff650032
ffa0ff85
ffcffffb
00430054
ff94fff0
00c80097
004aff8e
fff60015
ffa8ffe7
000e0092
fff7ffbe
ffdd004c
006afff7
004d0030
ff980054
ffa7ffcf
ffd7ff94
ffa0002d
ffb60150
0040004b
ffda00a9
004dff65
00330049
ffdeff82
ffb6ff82
ffa20048
00420098
00130011
ff6c009a
0001ffc0
001b0020
ffab0002
000dffda
0020ff37
fff90036
ffda0033
0096ffe4
0023ff74
ffd7ffaa
00bf001d
ff26ffd5
0007ffdc
001a0032
007c004f
007600c8
00110016
ff87ff33
ffe7fff0
ffe30015
ffd9fff4
005fffff
007effbb
ff920013
ff9d001a
fff6ffb2
0010001e
ffedffcd
00f0ffdc
ff720055
fffe0032
0037ffe1
ffe90039
00ab0055
0001008f
005a0035
fff3ffc7
ff770029
ff61001d
ff28000c
00130054
fff7001f
00510029
0032005c
ffd4ffd4
ffea0069
ff82ff7a
ff150000
0041000a
ff6f0026
ffb6fff1
ff890039
002effda
0031002f
009d0021
0024fff0
fff8003a
008f0005
000400d6
ffdeff96
002effc2
ffddfff5
ff620001
ff6dffd8
000b001e
ff92ffe1
0055004e
ffa7ffef
ffe6003a
ff9e010b
007c0054
ffbffff8
ffa3ffed
ffea0027
ff280084
ffd4ffa2
0054ffe0
ffbb0048
004c0059
ffaaff75
00150058
0019ffde
006400c6
ffd80034
00310016
00360091
0032000c
00080020
0035ffd6
fffe005e
ffebffa8
ff8bffb9
0025ffba
004f005b
003b0003
ffae006f
005200a8
00baffac
0043ff6a
ffba0068
ffceff82
001a003e
ff94ffeb
ff520083
ff0d0038
ff8b003b
ff7200b7
fffd0029
ffd9ff8b
ffe4fff1
ffaeff3a
0042ffca
ff43ffb3
0064006c
ffeafffc
0026002c
0019fff6
fff90018
ffb10054
ff85ffb9
ffd2004a
ffdc006f
ffec005c
00aafffb
ffdd0018
003b001c
ffb6007a
00180016
00370064
00660084
0046ffaf
ff950047
0055fff7
ff7eff4b
ffc1006c
ff870037
001f0006
002c000d
ffc1fff6
ffde000b
00aeff71
ffd3001b
ffc5fff7
0023fffc
ff87ffff
ffa0ffe2
00320033
ffc10053
ff890012
005a00a3
002dfffd
ff71fffc
0020ffac
007d006d
001d000a
006d0015
ffdd003f
00480071
ff5c00f5
ffd0ffc4
00d9ffc8
fff2ffbe
ffe6ffeb
0021ff9c
00f5ffef
0008ff19
00240094
005b002c
ff750025
ff960047
0099004f
ffc10013
ff8dfff3
ff70ffff
fff4ff96
ffc2003c
0066ffe6
0002fe89
ffbaffeb
ffd3ffca
ff7d0039
fffaff76
0085ffe7
ff91000f
000600b5
0066ffe9
005efff2
004afff7
002b009d
0013ffbe
ffebffb7
ffb70013
00380044
000f003c
ffe3009c
00920019
fff5ff71
ffb80050
fff6ffb2
ffe6003d
ff7900c1
ffb9ffe6
ff97005c
ffaa0045
ffa0ffde
ff3affbe
ffd4ffe3
ffc3ffc9
003b001e
ffe00055
ffca003d
ffdb003b
ff74ffa5
005d0049
ffbeffb4
fff70067
0030ffde
fffa0011
ffbe0098
0047008a
003e0013
ffefff9a
005dffd3
000efff9
0098fff7
00b3fffd
ffd50094
0017ff74
00a90039
00030089
fff6008e
ff5900a0
00800058
ff7fffe2
0009ff85
0026ffe9
ffef000d
006e0033
fffafff9
004bffeb
0053000c
000dffb7
fff00025
ffc10015
005e0067
ffc1ff7e
ffc3ff85
001f004f
0002003b
ff81004a
ffc8000a
ffb6ff7e
0002003f
000dffaa
0005ff8b
ffc8ffc8
ffdcffd1
ffc6ffd1
ffd30043
ff41ff59
00dbff53
ff560018
00130014
003a0060
ffdb0077
ffc0ffe7
0009005b
ffc900af
ffee006d
ffdcffc8
ffed0051
005effbf
ffdd0076
ffdb001f
ff0e0068
ff73003e
00dc0004
ffcbff26
ffbfff87
007eff87
ffd2ffed
ff76009e
fff1ffd8
001fffed
ffce001b
fff10067
ff63ffee
ffe6ffaf
ffc7ffd7
00310027
ffb8ff4c
ffc9003d
fff00012
ff5c0038
ff200063
003c00ee
fee9ff88
ffcaff96
00630067
ffd2ff7d
ff38ff7e
00620005
0006ff6b
0040ffff
0020002b
0018ff49
001dff89
008e0034
ff9ffff7
ffa9fff5
ff9f007c
005f000b
003b0043
0064fff8
001dffc2
ff46003c
ffeb0056
fff8001b
003efff8
0106008f
fff8ff8f
002d00ad
ffcfffb2
ff8bfffe
002b0045
00140032
ffcc00fd
001e002b
ff970044
006d0041
ff7e0062
00050037
ff900016
00d800bb
00720018
ff9e006d
ffba0033
ff8e0052
ffd90011
0014004b
001bff9f
0085005d
00540052
ffa60078
ff210055
00410003
fffbfff2
ffc2ffa5
ffe6008c
0029001f
ffecffb3
005bff92
0075002e
ffddffc3
ff0b0010
00160041
00005ac6
fffff99b
fffff572
00000e34
fffff6e6
00000f4c
ffffe86a
ffffe42b
fffff61b
ffffd01f
000006aa
00000e7b
fffff7d1
fffffb65
ffffd60b
ffffe9a1
ffffa35b
ffffd152
fffff418
fffffff5
0000093a
000013ac
00000536
00002076
ffffcd1e
fffff368
fffffcf3
fffff010
00002600
fffffb17
fffff697
0000378d
0000123b
000051d5
00000d59
fffffd37
ffffe5bb
ffffe6f0
ffffd9bf
fffff44d
00000a84
fffff05d
ffffe539
0000229c
fffff1ec
fffffbe3
0000031f
fffff014
fffffef2
fffff9d1
0000023a
00000a09
ffffff2e
00000069
fffff570
ffffc86a
fffffb5a
000000b2
00000456
00001a43
000000e8
00003147
fffff280
000005e9
00000a1e
fffff7b9
000011b3
fffffe4f
000002cc
00003420
ffffffb7
ffffe7ec
fffffad6
ffffe941
00000e81
000009bf
00000ac9
fffffb03
ffff9864
ffffff2a
ffffb2f7
00002ad3
fffff3d2
fffff649
00001a7f
ffffe7ea
fffffd05
0000180a
00000200
00002bad
ffffe85f
ffffdd36
00000a43
ffffcdf9
00000a30
000013ca
000013a8
00003017
0000089b
0000073c
ffffc4e3
fffff775
fffffcb6
ffffe268
000012e1
fffff617
fffff02a
00003455
ffffd36a
0000239e
ffffdc79
ffffe06b
fffffdfe
fffff6bd
0000009c
000003bd
00002ced
00000fc1
0000005f
0000030a
fffff4e8
ffffe3fc
fffff2ea
fffff4b7
000019a2
000005b2
fffff911
00003232
fffffb26
fffff443
fffff87d
00001fcc
000017f3
0000084a
fffff72e
0000018a
ffffed60
000007fd
fffff7c4
fffff4fc
0000e767
00003c56
fffffe82
ffffeed0
ffffcc17
00000fb3
00001074
ffffeff8
00000452
fffff90d
0000048f
00001f59
00001eef
fffffd5c
ffffcefd
ffffd9d0
ffffde22
00000598
00001bb9
00002081
00001ced
000003ac
fffff6d1
00001179
ffffe8e6
fffffaf1
00000088
fffffcdd
00000134
000007bb
fffff5dd
000023e8
ffffcf7f
ffffe4a2
fffff0ae
ffffd9b5
ffffe20b
ffffe3c8
00000350
000005b5
00002ccb
ffffe746
00000e1c
00000476
fffff6eb
fffff33c
00001907
fffffb81
00002afa
fffff555
ffffffa9
00001438
ffffb8fa
fffffab2
ffffee25
fffff216
00001a89
000025ed
ffffcaae
000005cd
ffffbc90
ffffe1f7
00000918
fffffbd8
000028c6
00000f5b
ffffed71
000019a4
00000c8f
00000465
ffffffbe
fffffd70
ffffdf6a
fffffb1e
00001bc1
fffff5cd
00001c33
ffffdc96
ffffecf4
fffff239
ffffd7ab
00000d43
000020b3
fffffd37
00000ca3
ffffe534
ffffe2f9
0000019b
ffffe9d5
ffffe8ed
00000b8a
ffffe99d
00000224
00000974
00001b1b
00000e0c
ffffe358
00003727
000000a5
ffffdfc3
fffffc54
fffffe3c
ffffb8d4
ffffd2e6
00000adb
00000878
0000259d
00008739
00000361
ffffe817
ffffe0c2
ffffe6a6
fffff7da
ffffdb98
00000dd5
00000ee2
000010b8
ffffe1ba
00000615
00001b89
00000250
00000985
00000ff3
ffffd80f
fffffb53
fffff9a1
00000b05
000033cd
00000dfc
fffff91f
ffffc929
ffffe911
ffffff35
fffff5f4
00001fbc
ffffe8b3
00007923
fffffb4f
0000275b
00002bb9
0000005d
ffffd6f8
fffff6da
ffffe896
00002f05
fffff46b
fffff6b2
00001334
00008f78
000017b8
0000120a
00002098
ffffe459
ffffd20a
ffffeff0
ffffecd9
000008ea
fffff165
fffff083
00000c5b
fffff926
00000277
000002a5
ffffc9c6
fffff35e
0000034a
00000ddd
fffffd88
000035b2
fffff933
fffff7ff
fffffdd6
fffff23c
ffffd8dd
fffff62c
00000bb8
fffffa94
000023a5
ffffbacc
000011ea
00000130
fffff9c7
ffffed27
00006a6d
00000751
fffffb63
000003cf
fffff702
ffffdf3c
fffff6ea
00001c65
00000c87
fffffdba
fffffd87
ffffc1e5
fffff85c
00000533
ffffea5c
ffffc594
ffffea2b
00001056
0000021c
ffffef66
000012aa
ffffebc8
00000057
ffffe69d
ffffea9f
00000484
ffffff56
00000058
00001c2a
0000284e
000014f5
ffffebde
0000055b
fffffe38
00000f9d
000005cf
ffffe308
000036c1
ffffe702
00000590
00003e3e
fffffa24
00000101
ffffe375
ffffa1a9
fffff605
ffffc9d6
ffffdee2
00001019
00001324
00001d89
fffffb61
00000cb8
00000716
fffff43a
000015be
000000f2
00000b90
000006ba
00000e1b
000004c9
fffffb92
ffffef7e
fffffb52
00003a66
00004ff5
00001e07
ffffe536
00000410
ffffe4bf
ffffd98f
00001a28
fffff957
00001072
ffffe715
00000317
000008dc
ffffebdb
00003691
00001d83
ffffea66
000000e6
00000812
fffffb6a
fffffe58
00000544
00000149
ffffdd79
fffffab1
000000fb
fffff223
ffffefbf
0000182d
00008570
0000080d
00000803
000012c2
00000174
ffffee8d
00000efd
ffffe990
000010bd
fffff846
00002562
00005b8d
00000740
000007d8
fffff9c3
ffffecc3
fffff029
ffffe84f
00002fa2
ffffc311
00000169
fffffd3e
fffffaa7
00000ee3
fffff43e
00001224
00000a53
ffffdac1
00000edf
00001327
000014c1
00000785
ffffee98
ffffd9fa
fffff7ae
ffffca0c
00005dc9
00002c29
0000082e
00005f34
fffff98d
0000095c
fffffb93
ffffccc7
0000071f
00002b50
00001344
00000233
00000b64
fffffbfb
00000928
000007f4
fffff7cf
ffffef04
fffff293
0000046e
00001e23
00000a4f
ffffffeb
fffff779
ffffe9bb
000002a1
00000488
000002f6
000023d5
ffffdaa8
000001e9
00001c54
ffffffd1
000002d9
fffffc14
fffff5da
fffffe77
ffffdae1
00003406
000012bc
000010a5
fffff282
fffffa82
fffffe66
ffffdb75
fffffb01
00000bd8
ffffdbd2
00000491
fffff270
00001136
000020dc
ffffd5b4
fffff888
00000c5b
ffffe46b
000001c3
000017c3
00002e8d
0000332c
00000704
ffffed49
000023ea
000014e6
ffffdf5e
000001cb
ffffebe5
ffffedda
fffffdb0
fffff856
00000e82
0000019b
00000231
0000053f
ffffe822
fffff8f9
ffffe29a
000001dd
0000291b
ffffe652
fffffbfd
ffffc728
000001f6
00000304
fffff5c4
00000d90
ffffec8a
fffffd31
000002c5
ffffe06c
fffffd5f
00000369
00000ad3
000006af
ffffe702
000004e8
ffffe2fb
ffffe5a3
00000b15
00000ac9
fffffefc
00001d0f
00000d50
0000103b
ffffd6a1
fffffd01
00000441
fffff9c0
ffffde9c
ffffde11
fffffba5
0000336b
00000569
000019dd
fffff99d
fffff1e4
ffffe313
000010fc
00002121
ffffe408
00000474
ffffec75
fffff39b
00000ab4
fffff421
ffffebc9
00000506
00001186
000002d4
000013a6
ffffe71e
fffffc60
fffff745
000018db
fffffe4f
000003cb
00000ace
00001ffc
ffffcdaf
fffff040
fffff961
000015fb
000015fd
fffffdfc
000010ac
00001682
00001b46
00005f59
00000432
ffffe968
fffffca6
ffffda0b
fffff8fc
fffff17a
0000119a
00001831
00001be1
0000140d
000011fe
000038e6
fffffc2d
ffffdb21
00000219
fffff1e6
000021bc
fffff077
fffff995
000033fe
fffff567
00002107
ffffee3a
ffffe339
ffffcdc8
fffffeea
000019dc
00002a1f
00007d41
fffff2df
fffffb20
000016b9
0000002e
fffff8ec
fffff302
fffff115
00002996
00000e73
00000ad8
000019e3
00000283
ffffdfee
ffffd6a8
000011db
000020d0
00001b48
00001cc8
fffffd8c
fffff44b
fffff429
00000f58
ffffdff0
0000163c
ffffff9b
fffffa0c
00000b20
00000af0
ffffef83
fffff96c
fffff1fa
000007a7
fffff15e
fffff5a3
000015e9
00002c5d
000001cc
ffffd213
fffffa46
fffffda2
ffffdd33
fffff69e
00000a9e
00001c1b
00001082
ffffe9f4
fffff4a2
ffffd0e6
fffff7b8
fffff886
00000404
00000ab7
00001285
00000ca4
00004d0d
ffffee83
000007d4
ffffea68
000006c5
ffffeef4
00000e22
fffff269
fffff99b
00002025
fffffe11
fffff1f7
00000d8c
fffff6d7
00002ad9
00000c12
ffffda94
00003df0
fffff19d
000048c7
fffffc9b
fffff616
fffff21e
00000857
ffffd4cb
00000b95
fffffba1
000006c7
00003cce
ffffce55
ffffea8b
00001260
ffffd20c
000023ac
fffff96b
0000452f
00004035
000017ce
00000732
00000689
ffffed6f
ffffe5ff
ffffd89c
0000057d
00000686
00000b06
fffff74c
ffffeb4c
00000d33
fffff384
00000b70
000005ba
ffffce73
0000039d
ffffed94
ffffe49c
000008d6
00001a5a
00001ffd
000001a0
ffffe02d
fffff787
00001705
fffff28a
00002a22
000017c6
00000286
00000c34
000008c8
fffffbe5
000002b0
ffffecd5
ffffc80d
00005075
ffffd732
00000b38
00001de1
ffffe53b
fffff1a3
ffffc37d
fffff3bf
000018a6
ffffed54
00003fef
00001bff
00000e12
ffffd02c
000001f4
00000475
0000140d
ffffe50d
fffff70a
ffffdd31
000001f6
fffffe00
000062de
00000a38
fffff12a
00000e95
fffffa52
fffffca9
ffffc1ba
fffff7d3
fffff834
fffffe3a
00002023
ffffdb5d
00000eca
00001805
ffffa88d
000012ce
fffff3c8
ffffed15
fffff417
00000d57
000006ed
000008ca
000041c7
00000196
000014eb
00000061
ffffa71a
fffffd17
fffffb19
ffffe029
000001dc
0000030f
fffff948
00000f07
fffff627
000010fa
ffffd419
ffff95c3
ffffdaac
ffffdf95
000015d7
0000075d
fffffe78
fffff308
ffffe596
00000a7d
000002df
ffffffa8
fffffdee
fffffa57
00001b87
ffffe386
fffff2b1
fffffec9
fffffab5
ffffed81
0000132a
00002601
00002164
00000aa0
ffffd36c
ffffe5f1
fffffca6
0000099b
0000074d
ffffee18
000025b0
0000040d
fffff1aa
ffffef36
fffff61e
000000bf
fffff8be
fffff9d4
fffff38e
fffffa23
0000052e
00000bab
fffffbda
00000409
ffffe335
ffffed27
00000c2e
0000025d
00001fa6
00001c2c
000058e5
0000178a
fffff372
00000510
ffffe26a
fffff635
00000677
fffff8a4
00001cd6
ffffe9cd
fffff905
00000750
ffffea55
0000159b
ffffd671
ffffd44d
ffffedf5
fffffb21
ffffec21
00000e84
ffffeff2
fffffe59
fffff82a
00001ea3
fffff304
ffffd160
fffffc5d
ffffefcd
0000069a
00000de5
0000091a
00000eb1
fffff2d5
ffffd3cc
fffffdcc
ffffe6e8
00002c65
0000122a
fffffec6
00000aed
ffffee59
fffff02b
ffffe7fc
ffffd416
00000678
00000b6b
fffff23f
00002086
fffff971
00001d39
ffffffa9
fffff2aa
ffffe6d7
00000419
000030a7
000008e0
ffffffe7
00000d7f
0000020f
000000d5
ffffed5f
00000eb0
00000543
000007d7
0000178d
00000607
fffff1b2
000036ea
ffffc1de
00000135
fffff7dd
fffff1e0
0000090c
ffffd827
00003352
000015ed
000006b4
00001069
ffffe238
ffffdfb0
00000166
ffffedf8
fffffdb9
fffff77d
00002252
fffffb09
fffffc12
00001734
ffffdacf
fffff2ac
ffffd720
000004a0
000000cd
00000be3
fffff62c
000005d9
ffffdf5f
ffffd602
000017e1
ffffc6db
00001fa8
00004603
ffffeed3
000016f5
ffffed88
00001164
fffff905
ffffcdd5
fffff486
fffff456
fffffe2f
0000129e
00000a11
fffff8d3
ffffee12
ffffe334
ffffdefb
ffffecc1
0000355f
fffffc01
00001078
fffffdac
00000394
0000087c
ffffdcf7
fffffa2d
00000003
ffffec8a
fffffc8f
ffffceaa
00000a72
fffffdce
0000005b
0000083a
ffffde5b
fffffaf6
ffffe9fd
ffffe691
000007c3
ffffffb7
00000335
00000a83
ffffea69
ffffe961
ffffcc77
fffff093
00001185
ffffe34b
0000115d
00001ff0
ffffea87
00001ad4
fffff34c
00000d77
ffffdf28
ffffde69
0000313b
fffff581
00002627
00000224
ffff9775
000002f5
0000187b
ffffff86
000013f0
00001122
fffffe1d
fffff01f
ffffee2a
ffffe56d
000002df
ffffe073
00003250
ffffdeed
fffffa05
0000028f
00000889
000016e3
ffffeee8
ffffe12c
00000291
ffffe07d
000005c0
00002e3e
0000009d
ffffdc92
ffffd649
fffff269
ffffefa6
000006a7
00000935
00001ff2
00001cfc
ffff8742
00000c06
000019e0
00000b2f
00000ba1
ffffd193
ffffd2dc
000002e8
ffffe7fc
ffffe9d6
00005978
fffff647
00000d4d
fffff475
ffffdd7b
ffff9b4a
ffffeba9
fffffe69
ffffb0a3
00000e8b
00000c8d
00000d90
00000ccc
ffffecc4
fffff9f7
ffffe735
ffffbbf9
0000146c
00002853
00001705
0000176f
ffffb9b3
ffffe63e
fffff29b
fffff1b3
000042c3
fffffd33
fffffd10
00000ceb
ffffd3ef
ffffe194
000004cd
fffff0be
000011eb
fffff278
00001324
000000bc
00003983
00002c6d
0000032a
fffffa44
ffffe79a
ffffe8c8
fffffb8a
00000292
0000212e
fffffcfd
ffffe25d
ffffff0a
fffffb49
ffffed40
00000cca
fffff1a8
000008bb
ffffe939
000009ae
00000845
ffffda7d
fffff98d
ffffe42f
ffffeb92
fffff317
000002cb
0000146f
00001cd6
000034b4
ffffe824
ffffd6f1
fffff6f2
00000492
ffffe949
fffff6c3
ffffed0f
0000041e
fffffa3b
000009ea
00002ab6
ffffffb1
fffffdd6
ffffd969
ffffdc62
00000265
00000343
00000d35
00004a28
ffffd155
000001e7
fffff585
ffffe916
000040f6
ffffffe9
00000e7a
0000018a
ffffde36
ffffec3f
ffffe46e
ffffc6eb
00000b71
00003d17
00002452
000038e7
0000550c
00001be9
000040ac
000018f9
ffffc77f
fffff78c
fffff2b6
000002f9
000028dc
fffffb53
ffffe0a0
00003bf4
ffffc8f7
00000c51
0000053d
ffffa5a8
ffffea46
ffffee4d
0000250a
fffffc2c
fffffa86
ffffff90
00000e61
fffff50a
ffffe326
fffff9a1
000009c9
00000d52
0000196b
ffffee39
00000c2b
00002130
fffff81a
00000d8f
ffffef90
000005c8
fffffd2f
00001683
00000505
fffff84e
fffff5ed
fffffa3c
00004b7b
fffffc8b
fffff8f4
000014e5
000013fd
0000089b
ffffe244
ffffff1a
fffff162
ffffab2a
000002c5
fffff2f5
00000bdf
0000007d
fffffd24
fffff5b0
fffff4f9
ffffed0b
fffffdd7
fffff22c
00003d6a
000016f4
00001e50
000010cc
0000440e
fffff446
ffff8de0
fffffcfb
0000076e
fffff350
000017e9
0000011c
0000064d
00004f06
ffffc6e2
fffff0fa
fffff8f9
ffffe7cd
ffffed1f
ffffef93
000002a9
00001174
00003c18
00000965
000014fd
00000057
fffff493
ffffcd2e
ffffef7f
fffff235
00005ff7
ffffd8fe
00000c64
00004849
000002c3
ffffff01
00002951
ffffee5c
fffff5a0
fffff712
0000147a
00000210
00000c64
00000414
ffffea7a
fffffe26
ffffed82
0000042a
fffffb29
00000855
ffffc6cf
00000503
fffff0ae
0000081c
00000ec9
000027c3
00000377
00004507
ffffbe8a
000014ac
00000e26
ffffe150
00000c61
fffff1b3
00002cea
00000587
000001cf
00000445
00001077
fffffdba
ffffdf5d
fffff4aa
fffffc50
00001329
0000016d
fffff4c7
ffffea64
fffff5ae
fffff2eb
ffffe4c3
fffffec7
00000231
00002318
fffffbc2
00000364
00002db4
fffffe03
00004b4a
00001a21
ffffdbcf
000000c0
000000b4
000012d6
00000daf
fffffd14
fffffb59
ffffee96
ffffe4c5
ffffd37b
000004aa
00000a77
000001c3
000021b7
00000c50
000012f4
00005984
ffffdbe8
00002591
fffff3e9
ffffd5de
000004a5
00000042
ffffebbf
00002771
ffffeb6e
00000487
ffffe7fb
ffffe4b1
00003fab
000015ca
fffffd28
000018cb
ffffc81b
ffffd350
ffffebd9
fffff8eb
00001d6e
fffff7d7
ffffe169
00000482
00000608
00005119
ffffd433
fffffd37
fffff5b5
ffffda8d
fffffc0d
fffff2e0
00009b81
fffff843
000005ee
00000fbf
fffff3f5
fffffd85
fffffda6
ffffe159
fffff482
fffffd25
fffff806
00000036
00000770
0000017c
00000ab9
000006f0
ffffe5ea
000004a6
00004e35
fffff7b1
00000c78
00001d46
fffffdf3
fffff9ee
fffffa8a
00001126
000015a5
ffffd865
00000c11
fffff512
00000154
0000294c
000001fa
0000076f
000010f8
fffffd09
00000b74
fffff816
00001c4b
fffffc65
fffff10a
00000b5f
ffffeb11
ffffb00f
0000330b
000002c4
fffff8c3
00002054
fffff9a5
ffffd10a
0000095b
fffffd24
000002bb
fffff27b
000008f3
00001ba2
00002df6
0000062b
ffffe720
00001b41
ffffa9c3
00000968
ffffe9e4
ffffeb05
00000ae8
ffffeb51
ffffec35
0000079e
fffffe64
fffffbb1
00000184
ffffd403
ffffb251
fffffdd6
00000201
fffffdb1
fffff88f
fffffcc6
ffffe0c3
fffff9b2
ffffd00f
ffffe9c9
000005e6
ffffed90
00000462
000007ec
00000217
00000a15
fffff3c3
0000102b
ffffeda7
ffff85f3
fffffaeb
00000338
0000047c
fffffb6d
fffff546
fffff95c
fffffb9e
ffffeeed
000009c5
00000ce8
00001c23
00000996
000015cb
000018b7
000018c8
ffffcf3a
00000620
fffff4d2
000002f6
00003225
0000033b
fffffc44
ffffe2ef
ffffd956
00000eee
00001aeb
0000140f
00000e5a
0000105b
fffff655
ffffebbe
00000c34
ffffe80c
00000cbd
ffffe866
fffff66c
00002647
00001e90
000010b5
00000a85
fffff447
ffffea7e
fffff9ee
ffffe5cd
ffffc6b6
ffffe863
00000539
fffff0f4
000014c3
fffff106
ffffe4ce
000008e3
00000abe
ffffecca
ffffd8a1
fffff000
000017ed
fffffb4b
fffff176
00000be5
00001a10
000016a0
00000d4e
00001056
fffff214
000002be
000009bc
fffffd33
000026b1
fffff37e
000004a8
000008f6
fffffdd5
00000837
0000253c
fffff8d7
fffffbe8
fffffa79
0000021c
00001ed8
00002830
ffffff7c
ffffe646
00001b03
fffff067
00000291
00001d07
ffffead0
000011a0
fffff3a2
00000bd8
00000966
00003288
000005de
00000ead
000005f2
0000032b
ffffc3ad
000007f0
00000bca
00000ca6
000009a5
000006c8
0000000e
ffffeb47
000004b3
00001900
fffffb72
000004ad
000025f2
fffff826
fffff8ca
fffff004
00000fe9
fffff3cc
00000131
000006fc
fffffc2b
000032a8
ffffeb6a
00000724
00000aeb
fffff87b
fffffa3e
ffffe784
ffffd802
00004211
ffffdba9
00000f48
fffffa05
000002de
00000b25
ffffe800
00006fde
fffff907
ffffd3ec
fffff737
fffffb21
00004f50
00005224
ffffcf7a
00000163
00000c25
ffffc42f
fffff6e4
fffff89a
fffff02d
0000136e
0000027a
ffffcde0
ffffea47
fffff591
00000ffa
0000074b
00000c64
00000bf4
00000965
0000055a
fffffca1
000014f2
ffffeb01
ffffcca3
ffffec39
ffffc400
00000c11
00001714
00000e78
000026e1
ffffdd4c
ffffe78c
ffffeb29
fffff70f
fffff5ce
ffffed9d
00002cd5
0000093f
000002ff
000022c2
ffffa35a
fffff64e
ffffe3d3
000000d7
00000abd
00000504
00001745
fffff22f
fffff0bc
fffffe9b
fffffdb1
ffffe987
fffff792
ffffd91e
00002a6e
ffffe7d2
ffffe8a8
00001e27
fffffeae
0000032f
00000e3b
ffffe139
0000038d
0000073b
fffff7db
000004cb
fffffc89
ffffd8c6
fffff346
ffffd628
000036a3
fffffa61
00002da2
000058d1
0000001b
ffffe69f
ffffedce
ffffc4b3
00000416
ffffeb14
0000253e
00000693
00002a33
00001f9a
00000a58
000012e0
ffffdc9f
00002497
000000a2
fffff2a6
00002690
fffffde3
000036fe
000002d5
fffffb12
0000132e
0000004c
ffffe43b
ffffd589
fffff0dc
ffffde71
0000165f
00002539
fffffcaf
000004a3
00001423
ffffe182
fffffdd0
000011d3
ffffe164
000011c8
fffff7fc
0000167f
0000009d
fffffa66
fffff709
000013c5
fffff6f3
ffffebbb
fffffbc9
fffff0b0
00001057
ffffff16
00003c93
ffffe66e
0000004e
ffffe3d8
fffff0d9
00002ae4
fffffc2b
fffff45b
00001a3c
fffff20b
ffffe518
fffff510
ffffec89
00000cd7
00004fe1
fffff46b
fffff746
ffffd9e1
ffffe8c3
fffff1dd
fffffb8b
0000350f
000007fc
00002774
000001a4
fffff595
00000610
ffffe8ef
ffffe574
00000c96
fffffebe
00000c91
fffffd29
00004a43
0000456f
00000158
00000114
ffffddac
ffffd3d0
fffff7a8
fffffe48
ffffe030
00000187
00001aad
fffff21b
00001d75
00005738
ffffe1ff
ffffc9e0
fffffd5c
ffffb5e6
00000162
fffffa50
000011f8
0000181d
000005a5
00002738
00000c56
000000d4
ffffb392
ffffddda
fffffa29
00000112
00001fc6
fffffbd6
ffff88e2
000007a8
ffffff25
ffffe842
00000576
fffff385
ffffb421
ffff93ba
0000057f
fffff4c1
00005670
00000710
ffffee00
000014ac
fffff2f2
ffffc417
00000d53
fffff18e
000007e6
ffffed69
ffffed53
00002d83
00001c60
00001150
000002f8
00000500
fffff052
000002cc
00000910
00000f67
00005ba4
00000977
00000238
fffff9b6
ffffe299
fffffba2
ffffedf2
0000001a
00000b11
0000042c
00002596
00001754
fffffc83
fffffcc9
ffffec01
ffffe81e
ffffee95
00000170
00003aa9
00001103
000008ee
00000087
ffffd50a
ffffeb66
ffffedf2
0000018e
000017d3
fffff9f6
fffffe94
fffff81d
00000d07
00000303
ffffeb95
fffff8dd
ffffffaa
ffffd9a4
000016bb
ffffd24e
00004949
000005cf
ffffd534
fffffdaa
00001377
ffffec84
00007c4c
00000c76
0000187f
000000d7
fffff182
00000f8d
fffff4e5
ffffda42
fffff74f
00000b2a
00000d3d
000040fb
00005059
fffff320
fffffef8
0000039e
ffffe009
ffffd430
0000053e
00000276
00001a94
00000d50
00001cf0
000005ab
ffffedfe
fffff4bc
00000383
ffffe06c
ffffeec6
000007ca
00000ec0
00000cea
00000fe0
00002412
00000b26
fffff402
ffffe235
000016c0
00001618
fffffd98
0000170d
00001c4a
ffffe757
0000167a
ffffef62
fffffd96
fffff7c0
fffffc0c
00000437
0000013a
fffff572
00000f83
000007e1
ffffe218
fffff7bf
fffff529
fffffd94
fffffa94
00002b22
00000a76
fffff27d
ffffe3a3
fffffd9c
ffffed0f
000018aa
000006f3
fffffc52
00002e46
fffff7db
00003703
fffff7cf
ffffe569
0000186b
00002f28
000023c3
00002a6c
000006d0
00001d53
00000274
000004bd
ffffe040
fffffd12
00000d26
fffff05d
00000d4d
fffffaa9
fffff8f9
00000f90
fffff83b
fffffb2c
ffffec99
ffffa3b0
ffffefb9
ffffe784
ffffeba3
00001840
00003efc
000038d9
fffff93a
00000a91
fffff901
00002698
00000ff0
fffff01c
000020b2
ffffeea6
fffffacd
00002067
fffffeb2
fffff7fb
00000e79
fffff181
fffff1ef
00001760
0000070e
fffff532
000012ce
ffffea9f
ffffe5a8
ffffff7a
fffffa22
00000335
00002f54
000003ff
ffffebdd
0000130b
00001cc1
fffff697
ffffefc2
ffffc2c4
ffffdb2f
00002b53
00000808
fffff730
fffffb28
ffffd842
00000c60
00000a42
0000020f
0000060b
fffffc79
fffffb12
fffff62c
000013d2
ffffe280
ffffff13
000012c1
ffffed5e
ffffee09
fffffe5f
00000723
00001d01
fffff923
ffffeb14
ffffdb29
fffffe25
ffffeade
fffff6df
fffff9a3
00000297
000019ac
ffffee0f
000002fc
000008b9
ffffc99f
ffffee77
ffffe402
ffffe16c
00000164
ffffe6c3
0000074e
00004993
00001721
00001c8d
ffffdb80
000027b8
ffffd844
00001b66
ffffed4b
ffffe0ec
00001d31
00001ad8
ffffeac4
000000ce
ffffe763
fffff68c
00001cd3
fffff44c
