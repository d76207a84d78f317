00002610
01ff02ed
0087fed7
006e0104
fe42008c
00aefd91
00a7fdce
ffe40140
ffd2ff41
0001ffad
ffc0ff62
feac0067
ff7200f6
ff9dffc6
feeaffb8
fef9fffd
fdb4ffd4
ff5ffe6b
0191ffd3
ff94fe6c
fed3ffda
00210147
ff0b0112
ffb900f3
ff02fe7a
0159010c
00f1012a
00aeff1c
002bfffc
001efe94
0019017a
0097fe62
00b4ffc5
01e7fdf4
ffaf003d
000a00b1
00bd0005
01d30010
ffc9feb2
00e30082
0169ff71
ffb9ffe2
00f90050
003d0058
00b000ae
fea7febd
fffc00a5
007c00a9
002300fe
0042002f
ff49ff29
01e0009a
ff7bffe9
ff26ff75
01670142
ffc90108
ff4bff81
0182ff91
0037000d
fe9800fb
ff4801e5
ffe000e9
ff85006e
ff23fe14
fe32ff56
00b7ff25
017cffa7
fea5fece
0131fef0
fe470100
ff91ff78
009e011f
ffea0039
00670145
006cfde1
004effab
00c0fe6d
0034ff3a
00c301dc
004d0204
fe75ffe9
ff5efe12
fff00153
ff61fdde
0040fece
01b0fd2e
fddbff3d
00c2ffb9
002ffeef
fdeffec4
00ec0098
011700d4
ffc9004b
ffcbfeb0
000f0077
ff3ffdc2
ff77fedf
ff1600c0
00a10000
ffc20031
fdf0011c
0054fed5
fe05ff65
0167ff5b
ffed00cf
0086015d
ff71ff27
0097fec4
00d5ffd5
ffebfe93
00ce007a
015dfe6c
01ee0124
0032010d
00910111
ffc8005c
000900b6
005d0164
fee5ffca
fdeb00d5
ffb800f1
0050ff6f
02470031
008600a7
ff7500d7
fff900fd
ffc8ff4c
ff52ffb5
005ffee7
01100005
ff170160
01300030
005cffbf
fe8affca
009b004a
ffa3ff1e
00f3ffb5
009d0148
00aaff3f
00ec00ec
fff200ae
ff78fea2
0156ff07
ffa7fedd
018f00d6
ffe5001b
ffeaffd7
fdba0065
004d0050
00450027
0059002c
003c0065
00cdfe94
ff2e01bb
0195ffd9
002e0076
00250186
ff83fea4
001500cd
ff3ffd65
00eeff9b
ffbe0109
0105fecd
00de001e
fffdfcd1
00ce0183
0047ffba
020e0183
ffecfea9
fffefed1
fe3100b0
fed5ff7d
ffa90077
006a0089
012bff3c
010bfec3
005a0069
025cff76
00100041
ff1e00e0
ff3e0062
ff6cff56
0103012a
01350060
ffa40003
024d01c7
ffdd0026
fdefffa5
ff35ffe2
ff88ffb3
0121ffd3
ff69fefa
fff00027
ff760179
01620065
00deffbd
fef3ff90
ff36fff1
ffc0ff9e
00a3ffff
ff1b017d
fdf6fe0a
fde4fecd
011b01da
fec8ff77
ff76ff3a
01a9ff91
00e501d4
004aff52
00720111
0153ff7d
00a1023e
0060003b
00d100d8
00ce024f
022d00c6
00520012
ff980067
0038ffc0
00040237
002d00b9
02010104
feaa01c9
ff27ff23
ff6600a2
0165fe96
01cefebd
005c005b
fffdfff4
001e003e
ffad0027
0164fef2
feb6fe9b
febd0161
ffc501e4
ff85001b
00930084
fefcfebb
ffb7ffad
ff00017d
0024ffb8
fff3febc
00e0ff9a
feae009a
02500127
ff2c0090
fed60127
012d00f7
fe7bfef8
0010015e
fff9ffca
011cff83
ffe1ffee
01ab01f9
0308024c
02040159
ff3cfe83
fe9cffa2
fd350060
00530160
fe600150
fed400f4
fe790092
011cff0d
fe6dfede
00d3ff10
00e5fe6a
0161ff4f
009dffe5
005901a7
0088fff0
016bff29
01cd003c
010d00c5
008200cb
ff430012
008a00a1
fffb004b
0019ff87
009901ba
01430072
fe19fd99
00580106
fe9bff6e
ff00ffad
01660018
01250105
ff45ff8c
fec7027d
ff4f004f
ff7cff4d
ff16ffba
00730025
fe50fe2c
ff330013
012afee0
ff4c0026
ffba012e
ff24ff45
00eb007d
ff8a01e5
ff46ffe1
fe6ffddd
ff810202
00c8fec6
ff5eff2f
ffdcffd4
00eefefa
ffe4fe03
fd62009f
ff7e0073
003efea2
fe19ffd5
00b40145
ffd9009d
00a701bf
00b6fff6
00a5ff5e
ff00008b
ffb0021b
007cff5e
ff790070
ffe0ff84
fd6a0079
00c7fea7
fee4feb6
012bfec1
002efff2
fe3dfed5
0043ff12
006200eb
fecf0011
01e200dd
00b30023
ff73fdde
01110241
0063ff3a
ffe201a0
fe30fda3
fedcff3d
ff61feae
008900a7
01870075
00aa0029
ff25fe93
ff25ff13
00f80260
0017ff47
fec9fe05
ff4200ab
00d50009
ffcffeee
fe86ffc9
009aff47
0079004b
00fdffaa
fece00b0
008effa7
007f00a2
ffc3008b
fee0010d
ff43fe01
fddcfe7f
00720027
ffdc0021
ffa60074
0036fe06
fffd0172
fec3ff42
ffd2023b
0125011f
0060ffa8
00ba0000
00e80030
ffbcffcc
00b1ff87
ff87ff3c
013d0141
fe880033
0015ffb2
fee101ff
009f0086
016100f9
00f9ffdc
fd7cff79
0196ffd2
fff20098
ff2e01bd
00420090
0001ffcb
0069006a
002efe21
ffb5ff33
ffd7ffb5
01040081
fe19fef2
ff0dfe28
ff85ff91
ffd400c7
fec9ff23
0288fe8e
ff1a00d7
ffe200dd
fec8ff31
ffc1fe20
000b01c0
0120fee3
023bffaf
0095fdb5
fe83ffa2
ff3affea
ff8cfe63
ffd9ffa5
fec2ffe6
ff7cff18
003e000e
00110068
00b2ff4e
ff70ffb9
ffd90009
ffc2ffb9
01070013
0076fe56
007bff2d
013a0052
fff00026
fe76fef8
fe750171
fc78ff2a
fff700f5
ff58fea0
ff7fff69
ff35ff78
fe27ffb0
ffa000c3
01e1008f
0018016f
ff10feed
012cfe28
ff810106
013ffebb
ffa10043
012400af
ffdf004e
0119002d
00fa0055
fe5a0264
022a00a0
0007ffcd
00990082
ffb8ff6e
01a60165
ffaa003f
ff30ff92
00070190
fe3dfe3a
ff7a0008
fffd0094
ff2400e0
ff2cff15
ffb6ffd6
fd92fe9a
00950000
ffc10039
00c2ffcd
00deffd5
ff3d006f
0118ffec
ffccfeee
00e1006b
ffdb026a
feff010b
0103ff1d
0112006e
fe34013a
01cdfe51
ff14002b
01affe29
002d00e7
fed8004c
ff0bffe8
008cff9a
00f6003d
011bff05
ff0600fb
ff4d0086
ff29feb9
000effe8
003afec1
ffed015b
ffb2ff4e
0118fffe
013c015e
ff71005f
fed30179
fee8ff61
00befede
ff1400ab
00040191
ffb2ffac
0013fefe
fe4901be
ffafffe8
015000f5
01d0ff83
015a00d4
00620043
00450083
009e0165
ff70ffff
ff81ff9e
fe230059
ffea0049
00de01d0
002e0130
ffba0012
ffbeff73
ff7aff9f
0004ffed
0013fe70
fefa013e
0104fee0
00140068
ff98fec1
ffa9ffc6
ff9aff4e
fed8005c
fff50072
005e0044
feff01c9
ff43016c
fedefda1
ff4d0169
00020055
006d007d
ff56010c
ff1a0143
ffa100ad
00750052
000b00c8
fedcfedb
ffab0067
fef50003
ff5e008d
016bfdcf
0123fdbd
0089ff0a
ff8effad
004aff91
010bff7d
0064fed4
00efff5d
ff9a009d
ffb70116
ffe3ff64
00dc0073
0020011c
ff410114
ff4102ac
00f1fe8a
ffd9ff60
003b0039
0212ffc5
fe1cfedd
007000e6
ffaefee4
ffcf0091
00b50017
0060fde4
0070ff49
ff90ff82
0193004d
00400176
ffe6ff8c
ff56ffb6
00c8ff54
ff1601bc
fec900e1
0062005c
0121ff8b
002e010c
01130143
fed6ff79
fe51ffd9
fe7d0081
00d3ff1e
fff4fed0
00ff0087
feb3ffa8
01590002
004400a5
004fff9b
00b5feff
ffa2ff1b
00c10127
ffc4012d
ff170257
ff71001a
01620104
00fffe17
01610022
ff26ffe1
0178005e
001c00d4
01c2fe63
fe6b00c1
ffd9ff77
fedcffbf
ffe1ffb2
003900fe
004b0030
ffa3013a
00940155
ff7b0047
0020ffd9
0092004a
00b5004f
fedb0026
01a4ff73
ff5e004c
015b013a
ff89ffc8
011bfea0
0076fe8a
00aaff1f
ffe20035
006bfdc3
feecffeb
001b00c2
009700f8
ffaf00a3
0071ff24
0035ff56
0075ffa1
00ccfeb3
ff14ff8b
ff57fef9
015902b5
013200d0
ff8eff16
007e00db
ffc4ff2d
0141ffd2
ff76fde9
018cffa6
001a00ee
0054fe5b
ff64011d
ff5101d4
005001fc
ff65006c
006fff3d
00d4012f
ff87ffb4
0129007a
ffc100f9
ffea0067
fdd70098
ffd6ff7b
004600ac
fe34fe01
0094fe00
00befee3
fe9efecd
0084015c
ff78ff6c
fe02010e
0115ff07
0119fe93
0094fee0
00240059
ffbdffbd
ff9c019f
004000a2
fe820033
ff140009
ff400185
ffbe016c
ff19ff2c
ffcfffea
ff540070
020800ba
01270089
0040ff1b
014bffe7
00bbfff3
018dff47
0023fef2
010dfe59
0131ffa1
0129fede
ffb0ffc9
00a60140
004dff50
ff8fff3d
00840049
009600ff
00c6ff25
00ac0025
ff1f010f
fdfeff18
0093febb
00ac00e7
fe49ff44
00cd006c
ffd3004c
000effbf
ff46ffaf
fea50079
01f8010a
010fff4b
005f0186
012300ec
febb00ce
008cffee
ff99fe23
fe790006
ff8dfe11
005dffe3
009d00e7
001cffa0
ffce00a7
fe97fe40
00ba000b
ffb3ffe4
01270064
fed5001a
fed00149
00010207
0097ffc1
01150123
ffeb0094
ff070054
ff9effa6
006fffc2
fec7002f
00cbff40
ff7e0028
ff04ffd0
feadfd8a
ffe40204
004400ef
00230191
fe59ffcd
00640199
fd2eff5d
fee4007c
013400d5
0045fdf7
003d019c
fef30069
ffa80134
ff5eff19
01e0002b
ff43ff74
015200a2
00b3ff5b
010800de
ff31000d
0021fe86
ffc3ff72
00a7fed9
ff98015e
01100028
00b8010a
00b401ce
000401ad
0059003f
00cbff2d
0086ffe2
ff4afe3c
0142000f
0158004e
ff8700c6
ff6e0051
fec601d6
ffb7ff6e
ff84014c
ffba0397
00b3ff69
ff2b006a
ff560068
ff9cffda
00a3ff96
fff2ff1b
ffe7feab
0079ff13
0009ffd5
0068ff81
fe71ff40
00acff54
009200d6
fe30ff68
0152ffa9
ffe50049
0221fea6
006aff63
00a200b4
fe6c01e1
ff7a0136
00d9fddb
fe2b0016
ff41005e
00eafed9
0056fdec
feeb0177
001a01b2
ff4501f7
00c10018
ff7dff21
ffd80077
ff59fdcb
ff6a0176
024f013b
00b5ff5b
00c6ffa1
ffd701aa
ffd30081
ff2e0079
0118ff04
ff1fffe7
ff5e006b
004fff10
fe3c0029
fff8027e
fff8feda
fee1ffeb
fef4fe57
00250053
0092016e
ff39ffff
0004005d
fefc0099
fe98ff89
fe69ffcc
007fffb0
ff0e0042
ffe00009
fffa000b
018a00a9
00dc0087
febaff3e
ffdfffb4
ff81fdb6
0110fd83
00a3fe82
ffedff76
fdd4ffc1
ff490127
ffd0ffc4
ffdf00ad
004bfe99
feef0109
0029010a
ff40008b
ffb5014e
ff96ffbc
fe5afebf
ffad0091
ff40022b
feb802ca
009dfef4
ffcdfec6
00b8ff56
0016ff81
ffe1ffd9
00c40045
ff2a00fa
005bff7f
00130079
ffdcff4a
fea50270
012efedd
ff48ffa8
ffedff16
0065fe9e
018c0114
00620006
ff6500fb
0031fee5
00b20166
fec2004b
ff0600c9
ff83ff1c
ff9ffeb4
00f8ffaa
fe6affcf
00e101fa
ff73ff9b
0015ff69
0002ffa7
ff62ff3d
ff1eff97
ff9aff2b
013cffff
0155008d
ff07ffab
000c0063
ff86feb6
ff1bfce0
00480040
00f1ff69
ff22ff8d
00ddffb9
ff3d01d5
009f0060
009dff68
fe7a00a3
0026ffd4
ff26ff28
01520092
ff4501c7
ff60fffe
0061ffa9
ffc4ff8d
fddaff4f
ff9b004c
00df00b3
fdeeff60
feff00b6
fe15ffc9
0082ff16
00abff98
fd76ff30
ff15fff2
0049006d
ff07fe50
0006ffc8
ffa5ffee
ff5200be
fdd0ff71
fed4018c
0063ffa2
ffd8fe20
0024fe8e
ffb9fff2
ff3aff7f
021affa5
014a0005
ffd4fffd
ffb6fff3
ffa50118
00e3ff12
013c00c2
000cff2a
021e0122
0003feae
00ab0104
ffd2ffde
ff3a0198
0061ffd7
fefb006a
0153030f
01bafea4
ffadfe74
001e000a
00caff68
ffe80058
00cd0181
024cfea8
0089001b
0128fff9
ff9d0010
00defd99
01440032
0301010a
0166ffd7
ffe500e9
0136ff91
00a5fff5
0118fed1
ff390007
0181017c
fe2e00b2
000cffd6
015f0024
ff790111
ff4afec2
0175fe4f
ff260170
ff9d000a
ffd3fe5e
0158fe94
0127ff01
ff38fed9
fe2a0075
fff9ff22
ff11020a
fe6bfeb1
ffbc00a3
00c500cd
fe8301e8
016c0138
0105014b
00effeb7
003effbc
fe23fe18
00e9ff29
ffdfffa4
012cff3a
fff700db
ff400018
fdf70041
ffe5feeb
0035012d
009c00fa
ff2c018a
0173ff42
0140015c
ff78feb1
00980035
0030ff68
0069005c
0078ff89
febdff53
ff9801ba
ff6cffb3
ff6aff8b
0008ffe4
fecd0040
ffcf018b
ffb3ff90
ff03feee
0179ff70
0062001d
ff72ff64
0049ff07
ffceffe0
ff450027
004700aa
ffd8015e
00b500ac
000efff1
ffee009c
00130043
feb500cc
002affa8
002aff50
00c8ffda
ff1bfea3
ffa9ff9a
ff9fff78
ffce0062
ff6800dd
ff8d0066
ffac0061
ff08ff12
ff5d0008
ff9affb8
ffe7010a
ff98007b
00b5ffaf
ff79ffaf
0014006c
00a7008d
00af007f
006c00ab
ff740020
0089ffaa
00960087
00160003
ffb0001e
007d0076
0160ffe2
000fff80
000fffd8
0028ff4c
ff8a00a2
008d0104
0096fffc
ffabffff
ffd10033
00dfff7b
0095015f
ffb8ffdd
00b1ff27
ff61ff5f
005bffd0
000500ca
fffcff91
00e2feb2
002b0032
fffd0004
ff52ff4e
00adffd4
fff600e3
ff74ff6b
ff130018
ff6e003b
ffe6008b
00580019
006aff75
0062ffb3
ff7f0035
ffb2fe78
fea8ffa1
0055006c
00770046
005a0078
ffc7fff8
004c006b
006f0036
ffed0011
ff63fff9
003fff8d
ff97006f
ffd50017
003fff79
00210085
ffcd001d
000200f4
0079ff95
01490050
ffc2ff39
0057ffec
005fffc0
0019fffe
ffdc00c9
ff650020
ff5f004f
ff970062
ff70ffff
00a6ffe0
ffc8003c
002effc0
003cffc0
012b0017
008bffc3
0013ffae
fff10065
ffb6fe9f
0030ff99
ff970071
ff3cff95
fffa00ac
ffaf001a
ff5a0083
0000ff9b
002bffc0
ff38ffe0
ff7a000c
ffe90053
00e6ff2c
0039ffd1
008200b5
003dff2e
00f9003e
0011ff8b
009affc4
ffb0ffe0
ff300032
ffcffff0
ff7cff6d
ff0e0099
00510065
fff7ff0a
ff01007a
ff91ffac
ff610010
ff68fef5
fffe016a
ff4d0015
003affc3
001affb1
ffabff89
0053008f
ffd9012a
00aaffe9
0074ffff
01890044
ff280096
ffc90005
00e900ac
ffb1ffd4
ff9effd2
ff910035
ff88ff5d
011effc5
0044fff5
ff750029
012affe1
fff9005c
007b006f
00f4ffc6
ffd8ff5c
ff93fffb
ffa2ff16
005c003b
00030000
ff5f00b6
ff150039
0037ff02
00580082
fff8ffea
010fff32
009eff10
009dffaa
00030008
003d0018
003b00d7
006c00dd
00290049
ff7700fd
0006ff92
ff8dff33
fffbffa5
0025007d
ff0b0038
001700fe
0011ff27
fff5002e
007f006f
ffa4fff7
003bffe3
ff7c0032
ffcf0088
001dff74
00940069
008600d1
ff910040
00db004c
ffb900f9
0145006d
ff4100c2
0033ffb6
0127ffa8
0045ff73
ff18ffd0
00b00084
0083ff96
0077ffb0
ffe10034
ff3ffee5
00f4ffdc
0048009d
0050ff67
0052ffdc
00b300b8
00a6fed6
000fff8d
ffcbff1a
0025fff8
ffc5ffe9
00a20083
ff6c005a
ffec00c2
ffebffb4
00e10089
0074009d
ffcf002d
001b0058
00130026
006fffe0
00a000fc
ffbafed7
ff8d00fd
0003003a
002000a6
ffd1ffea
002bffb8
ff9d0062
0089ff32
00df0022
0056003b
ffdcffc8
ff4fffdd
0031ffeb
00acff63
ff75ffed
ffbe0077
005cffce
001cff70
00030133
0011ffb6
ffda012c
0067007a
000600a4
ffa0ffba
fffd0061
005a0071
00c7ffc8
ffe9ffd6
005e0128
006ffeff
fff70016
fffb006d
002fffed
ff1400c6
ff89000f
00770029
fec7ffb7
ffb30044
0008feeb
ff6e0090
003b00b9
ff740098
fff6ff01
005e003f
ff75fff1
ff730093
00050036
ff2d00c9
fff7fe86
ff40ff80
ff600007
ffa3ff89
ff6cff96
ff700079
00330019
ff76000f
000c013d
ff360078
0071ff36
00e00045
ff6c005c
ff4c002d
0044ffb2
ffb70078
fef2ffe4
ffddffe3
fffeffca
ff82fffb
ffb5ff7b
00e7ffb1
005aff23
0011ffcd
00e4ff44
0041ffd0
00360032
ffdf002a
ff77ffd9
ff51ff53
ffacffe1
00a40007
ffe60064
003d00a7
006dfff6
0007000e
ffc0ff94
0049ff1e
ff9a0072
012f0083
0082002c
004eff41
ff26fec5
00730094
002a00af
ffabfefd
ffec0016
ff9aff7e
0075000f
00eaffb7
0025004c
ffa5001e
008aff4f
ffa6005c
fea40049
ffef0008
ffb30076
00d3ffe7
00530068
006dff92
003affc1
00e50081
00db001a
0073ffb8
004d0019
00090072
fea4ffb3
ffadff96
ff54ff7e
00290056
feedffb6
ffb5ffb0
ff47ff3c
ffca003e
0006ff6c
ff2bffca
ffac0067
ffd700aa
ffc40046
ff3cfff2
ffad0036
0018002e
ffb9ffa4
0042fff2
ffbd0030
ffafffc4
0022ff3c
ff2701a3
00040034
ffe4ffb7
00c8ffd8
fefc0036
ffa6ff32
ff99007d
005b001c
ff7100b1
005effff
ffcdff64
0035feb8
00b200c1
fffcfff6
fff8ff2b
0023fef7
ff7bffc2
ffa8ff62
001100b7
0043fffa
0061fff2
006dff8f
00010060
00c9001f
0065ff71
00eeffe1
ffd6ff39
ff90ffef
ffcb0015
00380103
0032007a
00690005
ffa200a0
002d00b5
ff7500b8
ffbafed7
003affc1
ffda0023
0040ff31
0010ffe1
ff19ff63
ffdeffe0
0034ff0f
ffa60050
004bffcb
002bfff0
005dffe2
ff720017
008e0006
006bffbc
ffd1ff5a
ff25ff2c
ffd600a5
003800d0
001afffe
ff5bff30
005a0072
fff200d6
0031ff98
ff8e0088
0021ffc4
ff53ff93
ff2aff4c
ff8a0026
ff6dffa7
0098ff92
0018ff8e
00430010
0084ff29
0021ffe5
00480016
000effea
ffe3ff9b
ff680064
ff17000e
000dffe8
ff170070
009700e4
ffbd002c
008b009a
00b00015
005b0022
fff40010
0053005a
004a0042
006fffec
0060ffed
002aff81
fff4005d
fffdfff5
0086004b
ffa60019
ffbdffd4
ffe6002c
0045ffee
ff5eff4d
004a0087
ff2eff98
002cff98
0091ffc6
fffc007f
0018ffa8
ff9dffac
002a00c4
00600011
ff3a000c
ff87ffb3
ffa1ff42
ff8bff82
0090001d
ffccff50
006bffb9
0035ffce
0080006a
ffbe0013
ff9fffce
0030ffd4
ff9aff6f
0027ffab
ff70fff5
ffffffdc
ffebff5b
ff98ffb6
fedbffa3
ff6200aa
003d0062
004c013e
005600bb
ff5bff8c
ff3fff4d
ffb40000
01aa013b
ff73001c
ff8f0021
ffe1fff7
fff9011b
ff9a0087
00bb00a2
000a00e6
ff830041
003bffe1
0000005d
fff8ff7a
0022ff64
002d0059
0003006d
ff53ff86
002fffdd
ff7d0095
0051ff1a
00ee0041
0046ffdc
002b006c
ffdf0021
002aff61
0067ff35
ff81ffcd
ffa8ffcb
ffdc00af
ffa7004b
fff000bd
ffeb001c
ff36ffa5
fffe0097
ff3dff83
fff1ff89
00010072
fff100d4
007a0063
007afff2
00c8ff18
006c0048
008700b5
004a0032
0077ff9d
0008ffe3
0094ff6f
0033000a
ff2effed
ffc3ff5c
fffb000b
ffeaff59
000e0077
0001002a
00c30049
00380047
ffb4ffd6
00090046
ff8e0090
00c10028
fefdff81
ff450046
009d00bb
0020ffc8
0059005b
ff6effc7
000f001c
001600af
005000d5
015e0043
00b10049
0057ff6a
ff8c0049
ffc90008
007a00e1
007d005e
ffb5012e
ffe2ff36
fff5ffb4
ff49011e
ffc7ffff
ffa0ffd6
ff5cff85
ffc20011
ff64fff3
001b006e
0021ffd6
ffd1ffae
ff3dff86
003effe2
0063001a
ff7c0052
00a3ffb0
0157ff62
ff8c00a9
011effa6
0076ff39
ff6c0076
000a00a2
0086ffbd
002c0062
ff0e0037
0102ff79
009b009a
00320017
00da005e
ffcbff8f
ffdfffa5
ffc3ffb0
ff7bfff3
fff50099
ff30ffca
009fff41
ffb1007f
004ffff1
fff300ad
ff78ffb6
ffb5ffe3
ff45ffb4
ffb2fff8
000d0051
004e00de
000cffa3
0052ff95
001c0060
003f006f
ffd5004a
00280093
ff1300bc
ff860003
004f0074
015effe6
ffe0001a
ffc2ff82
ff7affc3
0018003a
00c5ffca
ffe20020
ff580022
00db0032
ffc900b0
ffc70028
ffec002f
ffecff89
ff7d00bc
fff20042
ffc8ff43
ffc3007a
ff88ff9b
ff9fffff
001b0005
ffd5001f
fea800a3
00590025
0066ffc3
00240032
ff810005
ffaeffa2
004dffc2
ffe700a1
00b6ff7e
0031ff81
ffb00065
004dffcf
00c90040
0060ffdd
00e800f4
004d007e
002700b3
ff7c0023
ffd6ffb0
ffcf0003
003cfff5
00390000
01400002
002fffd9
ffcfffa9
ffe2ffc9
000affd2
0063003c
001f0072
005b0079
008c003f
013a0057
00e7fede
ffd7ff24
00770090
ff61ff9d
ffcbff03
ff59ffc7
ffb400ae
0085fffb
0029004c
ffafff33
ffbd0024
ff7d0054
001bffda
ffd00108
ff8a001c
0029ff90
ff1bffa9
ffdc007e
fff8006f
0040ff34
ff8d0095
ffba004e
00a40066
01210050
001b00e6
ffc6ffbf
006dffe2
00cf002c
005a011c
ffde006d
ffe0ffbd
ff7f00ef
0078ffef
009fffea
00f4006d
004afff8
00d1009a
0048ff01
00640008
ffd3ff33
0004ffff
005dffb7
00a10115
ffdefffe
000cff23
ff7b0094
005d0035
0042fffd
00b0ffef
0048ffc8
008c006a
ff40000b
009fffce
ffef00b5
ffc1ffea
003900a3
ffbd00d5
ffc2ffb4
008900e4
ffcb00d1
0031feeb
0043fe96
ffc60009
ffa7ff74
ffbd004d
ff390071
ff82ff90
ffa7ffde
0032ff73
001a0114
ff4f001c
00dc008a
ffb7ffaf
0006ffe1
005e0029
010fff4d
ffdcffd3
00010015
0008ffcb
ffe4ff8f
0025ff33
005d00f4
ff490093
ff97ff87
ff5dffd5
0001fff6
ffbeffa1
00690026
00590017
ffca0071
0029ffb8
fff1feba
00a9ff8b
00e500ad
ff3800cf
ff62ff9f
ff8effdf
ffbcff84
ffbf0016
00050033
ffdfffbd
0037ff65
ff78ff52
fede009e
ffae004a
ffe70063
ffc1ff78
ffe90038
fff9003a
ffffff65
ffcdffad
001afffd
ff04fff6
ff36ff52
ffd90019
ffd40085
ffc4fffb
ffab0008
ffef000f
ffe5007b
00b0fec2
ffb700ae
ffa6ffef
ff6bffca
ffe6ff6f
008bffc4
ff470039
00beffaa
002bff97
ff5e004f
ff99ffe8
0036004b
00de00ad
001cff67
00180072
ffd2ff0b
ff4c00de
00c7ffaf
00820046
0072000b
ff0bff91
fffbffb5
fff90030
ff5eff43
ff5c001c
ff9d006b
004dffb7
00c30048
ff8f0061
fffcff95
00dbff5d
0010ffa1
ff720038
ffe7ff0b
004e008d
ff87ffa4
ffc7feef
00d6fff3
ff6eff94
ff6bfffb
ffe9ff6e
00a1000e
0031ff60
0061005b
0063ffd0
ff8d00b1
00720174
ff2f00ab
ffd8ffe3
007b0049
ff3c0098
ff9e0042
00dbffac
0002ffce
fffbfff3
0024ff6f
006a0033
ff2b00b0
ff95ffb4
ffa6ffd0
ffe4001d
0004ffd3
ff6effdc
ffd8ff96
003bff92
ff5f0042
00b5ff62
0017ffac
ffd50036
fff9ff53
ffc600b3
004a001c
0045ffbe
00e7ff44
ff76ff9c
005effba
ff49ffcc
00fd0031
00bd0038
ff7200c8
fff9ff8b
0038ffbc
00260035
00efffb4
0033ffd8
00f9ffc2
ff72ffa9
0108004f
0064ffb3
ff200070
ff6900d2
0024fffe
002bffe5
0078ffbb
003cfff7
0038013f
0038ff2f
ffc7fffb
006d0035
ff8a0054
fffb0041
00220091
ffde00d6
00140059
feccffcc
003400ed
ffa900a8
007b007b
0065ffa9
01240013
ff990047
ff85ffb0
00bbffa4
008f0052
008e0088
0036fee5
ffa7ff8a
000a00fb
ff22ff4b
00690056
002d00b6
ffc0004f
00160051
ffec01aa
0038ffd2
fff8ff01
0059fff2
ff77fee3
ffb50042
fffa00c0
002dff99
ffb9ffc8
00890076
005e00d1
00b4ff96
ff56007f
ff8f0012
001dff61
0070ffe4
fffbff4f
ffdbfff7
ffdeffab
ff0fffc4
0038ffaa
ff5fff72
ffd5ff7b
ff8d0006
ffb50027
0020005a
006b001a
00a4ffd4
00aa0022
00530010
ffad0114
00570006
000a006c
ffef00a7
ffb00030
ffeb00cd
ffcfff98
000e0040
003800bf
fff5ffe6
000c009d
ff9dff2e
005c006d
005f002e
fee4ff90
ffd2ffcb
001afff6
003bff7e
ffce01ab
ff9e0079
0097ffc6
ff7a0002
0064008d
ff8600e2
004b009a
01250066
ff34ffd7
ffe50035
ffecffa3
007effae
0030fec1
ffec006f
00cfffe1
ff3bffdc
003a005c
ffc10057
0037ff29
00040085
008b008a
00390005
ffa2000e
ff56014d
0007ff41
fff7ffd9
ffa6ff68
ff4f0001
0000fffe
ff860088
0026ffd5
ffde0006
ff9a0108
ffac00f3
0084fee4
008f0029
00590065
006a004f
ffe9014e
ffbaffc1
0002ffb6
ff8dfffb
000a0060
ffdc0024
ffc40073
ff97ff68
ffe3ffc7
ffb9005b
ff5000a4
005cffae
ff800003
ff1bff11
003800b0
fff2ffe4
ffb6003e
ffbaff24
00001613
fffff327
00001617
00000408
fffff168
fffff577
fffff733
0000009b
00000352
00000034
000004d1
00000299
0000149e
000004b2
fffff8f3
00001ad1
000014d0
00000fca
fffff9cd
ffffe941
fffffb36
ffffe8de
00000e88
ffffe74a
ffffee3b
fffffaab
ffffff84
ffffff2a
000006be
fffffa18
00000b7f
ffffefc8
ffffffe7
00000469
fffffb6d
000008b5
ffffed2f
00000d43
000001da
000000bf
00000d31
00000e20
0000049d
ffffeafd
fffffd48
00000165
ffffeeee
000003c3
ffffee6a
0000125b
fffffd0b
00000898
00000413
00000d1f
ffffe71b
00001611
ffffff44
fffff8cd
fffffdcf
fffff140
00000ee9
ffffd4c5
00000ebe
000009d8
00000265
fffffa01
00002eb8
fffffb3b
0000037d
ffffe282
00000198
0000151d
ffffde32
fffff55d
ffffeddc
fffff611
0000089f
000024a3
00000e13
00001724
fffff1a1
fffff762
ffffe0c8
00001637
00001890
00000747
ffffff4b
0000150e
00002173
000000ff
00000199
ffffe4c1
000000af
fffff2fc
fffffac5
00000f26
fffffab2
0000047f
ffffed8c
0000021f
00002fa6
fffff6f4
fffff769
ffffe57b
00000f70
fffffddf
000007f4
00000095
00000712
fffffb36
00001101
00000302
00001b92
fffffabf
00000568
ffffeaba
00000a5d
00001bce
fffffcda
fffff41d
fffff79e
00000e9c
00000103
fffffa7e
fffff693
fffffc93
ffffdf67
ffffeb84
0000183d
fffff63f
ffffff11
00000ad0
0000059d
00000ef9
00000fa9
00000347
fffff914
fffffe72
fffff76f
000004e8
ffffd8b3
fffffcfa
fffff612
fffffff2
ffffffb3
ffffd8e5
fffffeb2
00000285
ffffff02
00000aae
00001bcb
ffffe083
fffff4e1
fffff8a0
fffff8b8
fffffd81
0000062e
0000298d
00000682
00000160
fffffedd
fffff9e5
000014b4
fffffe6a
fffffe00
0000189b
fffff411
ffffebff
00001c95
ffffe597
000000d8
fffffef5
ffffdd7f
fffffcba
0000040e
ffffea77
0000001d
fffff344
fffff852
000007b7
00001feb
ffffe5ff
fffffaa1
000001ab
00000089
00000f88
fffff9c7
00000755
0000085b
0000069e
fffffd97
00000a49
fffff7be
fffffe16
0000124e
fffffd85
000003c5
000002e2
fffff7b8
00002ae0
ffffd909
0000057c
0000168a
0000003b
0000035b
ffffffde
00000f30
ffffeec3
fffff5e4
00001ea6
00000050
fffff11e
00000a37
00000967
fffffebf
000008c2
00000373
ffffdbe3
00000388
ffffde0e
ffffe756
ffffed14
ffffe8f4
fffff49b
ffffd94c
fffff691
ffffffd5
00000391
00000279
000000af
ffffeba9
ffffee71
00000a9c
000006ec
fffff892
00000418
fffff511
000004b5
000000b2
fffff3dc
fffff91f
fffffae8
ffffb852
fffff403
00002922
0000095b
00001df9
fffffd51
fffffcd3
ffffe90b
000001d7
00001a81
00003517
fffffab8
fffffcdc
0000110d
00001348
0000009c
fffffabf
ffffefb5
fffff0b2
00001116
00000ffa
fffffb2b
00001a31
000007e4
fffff61b
00000545
00000604
00001450
000008a3
fffffad4
ffffea0f
00000298
fffffcd7
fffffe45
00000098
00000856
fffff3e6
000003b5
fffff602
fffffe6f
00000393
000008cc
ffffffc4
000012ab
ffffdaca
ffffffe1
00000472
00000ed3
fffffef7
00001dd9
000002ef
ffffebdb
fffff823
fffff189
000001aa
fffffd98
fffffa23
000005a2
fffff2c4
ffffe74b
ffffe615
00000179
00000124
00000d12
ffffff36
00000526
000000f6
00000cd5
00000c75
00000f6d
fffff81d
fffffaa2
0000129d
fffffb9c
fffffeb3
fffffb57
fffffa7d
fffffc6a
0000045b
00000f52
fffffe26
0000184b
00000496
000001e0
00000a80
fffff1dc
fffffc14
000000e8
ffffc8ef
00000299
ffffeb95
ffffd320
ffffefc8
00000ea3
0000285d
fffff686
000018d4
ffffff7b
000013d2
00000739
000001e4
00000076
ffffe5b3
0000023c
ffffe720
00000056
ffffedd8
ffffe611
00000044
fffff5d1
000000d1
00000640
00001a82
fffff5e2
fffff86b
0000057c
ffffed6f
000002ff
000009de
fffff9a7
fffffba6
000003e4
00000f58
ffffeb7f
ffffed5f
ffffebc2
000013a2
fffffe80
fffffa81
00000373
00000124
00000d17
00000672
ffffde8e
000006bc
00000220
ffffec8a
fffffaf7
00002727
ffffeeb1
00000144
fffffa4d
000002bd
00000307
fffffbc9
ffffff18
fffff658
00001169
fffffada
0000021a
00000c60
ffffc38f
0000066a
fffffeb6
000001a0
fffff8b2
fffffd75
00000116
fffff9de
fffff6fb
fffff14d
00000686
000000f5
fffff9b8
ffffce6b
ffffd399
0000040b
fffff77e
fffff9e6
ffffecc2
000003a8
000000ea
fffffe2c
fffff302
fffff869
00000114
000002ad
ffffed4a
0000025a
fffff59f
00000b95
fffffe42
ffffeaf7
00000a04
ffffddfb
fffffea0
ffffdcff
fffffe49
fffff654
00000b3f
00000643
ffffed6b
fffff500
fffffd99
ffffeb03
ffffec6d
00000a91
0000007d
fffff764
0000019c
fffffaba
0000001b
fffff275
ffffc43e
fffffd30
000008de
ffffefb8
fffffde8
0000065c
ffffef2e
000011e6
ffffd75c
000001c5
fffffbfe
fffff3cf
000012d7
fffff388
ffffc954
000001ee
ffffff6e
000002ee
00000ad7
00000225
00000bac
fffff11d
fffff935
000010cd
00001f28
fffff380
0000005b
00004a48
0000205e
00000e78
ffffe4a4
fffff065
00001aec
fffffadf
fffffb13
000004ea
fffff874
fffffe32
fffffb88
fffffe5c
ffffffa2
000028b0
00000aa9
fffff506
00000502
000027c8
fffff7d5
00000e6e
00000dc2
fffffc5c
fffffaed
00000012
fffffd74
fffffc9a
000005e3
00000383
00000af4
ffffdf16
000026ca
fffffe03
00000091
00000664
00000ab1
00000052
000010a5
00000153
ffffe9a4
00001679
0000033b
000006a6
000003bd
fffffead
ffffff14
ffffe089
fffff902
fffffd9a
ffffffca
00000005
fffffe6c
00001430
00000cad
fffffa3c
ffffe013
000014b0
00001215
000012e7
000000b9
00000190
00000fc3
0000005e
00000513
fffffc50
ffffffa6
fffff8b5
fffffd4a
fffffc9f
0000093a
fffff522
ffffd5e7
00000b70
000003ec
00000540
00000052
000012b4
00001bce
00000b6f
00000993
0000043c
00000501
fffffb0b
fffff8c0
ffffe73d
ffffebf4
000004b1
fffffd95
ffffeabb
000000d0
000004d1
0000080f
00000190
fffffb02
ffffea8a
00000731
000001ae
fffff4f1
fffff8d2
fffffe08
00000602
00000694
ffffe39a
fffffb93
00000365
00000598
fffff9c3
0000052e
00000e5e
000007a0
000004ca
00000b25
fffff360
00000aee
fffffe05
ffffe8c9
ffffff30
000004f5
ffffff8e
00000a0d
fffff6db
fffff06a
fffff6ff
fffffd6e
0000124e
00000357
fffffe4c
fffffe17
ffffee37
fffffebb
ffffca78
000010d9
ffffff38
00000dad
00000113
00000e09
0000047d
fffff472
fffff749
fffffbaf
00000016
00000358
00000637
00000000
00000fb2
fffffba5
ffffd418
fffff917
fffffccf
fffffd0a
00000605
fffffe0b
ffffe241
0000078e
000000c5
00000b42
00000a30
000001a1
00000621
00000270
fffffc6a
fffff5ec
0000011b
ffffec79
fffff7ae
000006cc
0000074d
00000adb
00000f02
00002a2e
fffff04c
00000347
fffff5aa
ffffff28
ffffdade
000002d6
000017cd
0000033c
00000f24
fffff540
0000031e
fffff27b
fffffa76
ffffe9dc
00000253
fffff9c0
000004fa
ffffe013
00000562
fffff778
000005f0
fffffeca
fffff486
00000176
fffffb4f
fffffba1
00000608
000005a1
fffffbd5
fffffa0a
0000100a
fffff096
fffff971
00001777
fffff0d3
fffffdef
00001088
fffff279
00001a73
0000088b
00000f73
fffff171
ffffeb8a
fffffaa8
000019c0
fffffcb4
00000eb4
ffffffc7
fffffd8d
fffffe8f
fffff575
fffffd74
000005d6
00000d4d
000004c2
ffffefea
fffffb20
fffffa71
000014cd
00000604
00000c5f
00000045
ffffff0d
fffffd56
ffffee84
000019fa
ffffeb71
fffff021
ffffd6ef
fffffe56
0000047c
00000c63
00000826
ffffe00b
000006f3
00000396
00000143
fffff488
fffff4a0
00000192
fffffeb2
0000010f
ffffe4dc
fffffa81
00000522
00000753
fffffdd9
fffffb80
00000440
fffffef8
000002c1
fffff0a6
fffffed3
00000040
fffff29a
ffffe72c
ffffdec1
00000214
ffffe941
ffffe1e9
000014af
000039b7
ffffe9c9
fffff84a
00000401
fffffcc8
fffffc65
0000019d
00000dfa
ffffd7c9
fffff2e3
fffff5ba
fffff8aa
000005f7
000002f6
000024c8
00000110
ffffffae
fffffcfe
fffff0dc
fffff1c0
ffffecc1
ffffe69a
000002ab
00000de6
fffffbbd
ffffdbb8
00000c5d
000004ac
fffffc01
fffffbc6
0000224e
00000b08
000008f0
ffffccbe
00000719
fffff645
fffff958
0000051d
00000287
fffff5a6
ffffec20
ffffee2d
00000094
fffff675
ffffe9ed
fffff16e
fffffb06
00001678
fffff496
000000ba
0000180e
0000000b
fffffea5
fffff466
ffffea2e
ffffdd24
000017f2
fffffcd7
fffffdae
00000a80
00002ca5
fffffef6
ffffd16c
fffff19e
00000b83
00000278
00000ee5
000008ab
00002300
00000a7a
0000047d
fffff622
fffffabb
ffffedd9
ffffecf3
ffffeb12
fffffbb9
fffffd53
fffff7a2
00000f8a
fffffcbb
000004ad
00001c9f
000006b1
fffffdf3
0000048e
00000165
fffffb04
ffffeb92
ffffe037
0000032d
fffff0fe
ffffff4d
00000034
000016cb
00000700
0000174b
fffffc27
fffffbdd
00001224
00000fb1
0000069b
ffffef2e
fffff733
0000002e
ffffffb0
fffff092
00001c7b
ffffe791
00000244
ffffff79
00000632
fffffc79
00000112
ffffd35a
00002718
00000051
fffffbf4
00000530
00000aee
0000057b
00000366
ffffe715
00000490
000008fa
00000543
ffffc286
fffff7d5
00000b9c
000007ee
fffff473
fffffc15
0000085b
0000098b
fffffadc
fffffa64
fffff7cd
fffff359
0000042b
fffff54c
00000eea
fffffa10
ffffe9e3
00000af7
00000b3f
fffffb2c
fffffe03
ffffff40
fffff77f
000005a1
fffffbb5
00001324
fffffdab
fffff278
fffff733
ffffff05
00002d42
fffffc28
ffffeb44
fffffff9
fffffb7a
fffffef3
000010ed
00000132
fffff9d3
00001581
00000bd6
ffffff23
fffffbfb
000003b2
00000a37
0000060a
00000277
ffffe9f2
000011a0
0000193a
000018ac
fffff5a2
fffffab0
0000129f
ffffffa1
00001799
fffffbfe
000003bc
fffff4af
ffffd8aa
ffffdf20
fffff18d
00000217
fffffa22
00000060
00001729
ffffe20e
fffff524
0000014e
fffffaf4
ffffea53
000009af
fffffc34
000007b1
00001e7c
0000142b
fffffb99
0000002c
ffffdf90
00000353
000011c2
ffffcd79
0000039d
ffffe71c
fffffe81
0000071b
0000057a
00000e37
fffff160
fffffeeb
0000058c
ffffffe6
000027b2
0000053e
ffffe748
000009c0
fffffdfc
ffffe618
fffffbfc
00000a2c
fffff63a
ffffff7e
fffff203
00000042
00000b46
fffff8d9
fffff77c
ffffd5d9
00001509
0000009e
fffff02f
fffffdeb
fffffd66
00001df3
000012ca
fffffde3
ffffdd1a
ffffdd9d
fffffdca
fffffb7c
ffffeeea
fffffde1
ffffff1b
ffffe8d4
00000213
0000043b
000002dd
000006be
000008a9
fffff2c3
ffffffbc
000002b5
00000517
00000ad0
00000ee9
00000a89
fffff9fe
000004e8
000003fa
00000a75
fffff44b
fffff9c0
00000dd0
000025b4
00000210
00000b01
00000551
ffffff41
fffffe12
0000110b
00000926
000011a4
fffff77d
fffffd21
00000fe4
fffffe66
00000941
00002d38
fffff480
000007e8
0000045a
00000334
0000038e
fffffd38
fffff7b1
ffffee5d
fffffdf3
fffff2f2
00001b69
fffff231
ffffd9bf
ffffed68
ffffe545
ffffe85f
fffff7f9
000009cd
fffffc86
fffff3f5
fffff50b
ffffec8e
fffff1fa
fffffcf4
fffff12b
fffff736
000018fd
fffff472
ffffc5c5
00000033
000003a7
00000c41
00001671
000000ac
00000e5e
00000a13
00000533
0000043d
0000006b
00000f03
00000182
000005c7
fffff7de
0000141c
ffffff5a
00000234
ffffdfc3
00000d3c
00001c16
ffffde03
000002de
fffffbb9
000011d6
0000013f
00000e08
000003a3
fffffdaf
00000342
ffffee2d
00000694
fffffe54
000011bd
fffffb04
ffffdfb1
fffffc01
000009c4
00000677
fffffd3e
ffffe53a
000010d8
fffffed8
ffffe0e7
00000ca3
fffff0ef
fffff0e0
00000290
00000bea
00000931
fffff941
fffffc0b
fffff3ae
ffffc8e0
ffffff7c
000011a7
00000e54
000007ee
ffffffae
fffffe8d
0000187a
ffffff16
fffff94d
fffff098
fffff8d4
00000a2e
fffffee8
0000215c
fffffa23
fffff0ed
ffffd7fe
00000435
ffffe11f
fffffede
fffff3cd
fffff69a
ffffe023
00000c9c
00001c13
fffff3c1
00000537
00001581
ffffff2c
ffffff6c
fffff935
000001fa
ffffd5cd
00000005
0000014b
ffffe8ef
fffff68f
fffff081
ffffe33a
fffffb45
fffff7d3
ffffed1b
000004f0
fffffffa
00000209
0000007e
fffff98b
ffffff3e
fffffdf8
ffffeef3
0000035a
fffffe2b
0000062a
fffff613
fffffc6c
fffff503
00000826
fffffa6c
ffffffd7
fffffef0
0000141b
00000720
fffffe06
00000360
fffffed4
ffffe942
ffffe636
000002ab
fffffdc4
00000f64
00000599
fffff637
000010be
fffffffb
00001162
00002162
fffff5a1
0000021d
fffff66a
fffff930
000005d5
ffffe31e
fffff073
fffff4bf
fffffbbd
0000083d
00000b05
fffff79f
000012cf
000005d2
00000182
fffffe12
00000a1b
0000081a
fffffb9e
fffffafe
ffffeceb
000004f7
ffffe19a
00000501
fffffc4a
00000466
fffffe80
fffffab9
fffff713
00000340
000006b0
00000269
0000043e
fffffcc1
ffffff52
fffffedf
00000974
ffffff74
ffffebe8
000004b7
fffffd5b
fffffd16
fffffa74
fffffd92
0000020c
000009d2
00000ef3
fffffb40
ffffefb2
fffffadd
00001ed7
00002f69
000022be
fffffdc6
000007b9
00000049
ffffdb27
000004e2
00002932
000002f4
0000169b
00000c0c
00000eea
000035ed
00000b05
ffffffec
fffffc68
fffff96b
0000053c
00001e47
000031a5
000023f3
ffffff8d
fffffe62
0000201f
000002e5
00000d4a
000002be
00000b6c
ffffffd5
fffff0e2
000017a4
00000a6a
fffffce1
00000263
00001127
fffff7e7
00000039
fffff628
00000048
fffff496
ffffe605
fffff55c
fffffb44
fffff7c4
00001483
fffff0e3
00001fef
00000af1
fffff2ae
00000929
00001106
fffff1e2
fffffbf5
ffffff63
fffffdfe
ffffec73
000002c3
000003c6
000014b2
00000073
00000c72
0000063a
000005c7
00000123
0000019a
ffffef95
ffffe73e
00003cd4
000019fe
00000850
fffff898
00000107
fffffd19
000001e8
ffffe78a
fffffd69
00000505
fffff62e
00000bb0
00000fd4
fffff6cb
000012e8
000007c4
00000011
fffffdb7
0000057e
ffffe1fa
fffffb0f
fffff2b5
000021b5
fffff05a
00000689
fffffe27
ffffeb2f
fffff632
ffffff20
ffffff0a
00000c25
00001464
ffffe411
fffff749
fffffa4b
0000008a
fffffb9c
000005ce
fffff4d1
00000e69
fffffff8
0000093e
fffff785
fffff279
000000b1
00001913
00000070
fffff9f7
00001026
000001e8
fffff81b
00000ca2
00000cf1
00001c4f
ffffc883
fffffabb
000007ff
000003ff
00001147
0000135c
fffffb61
00001503
00000078
ffffec53
fffffe2e
fffff0c2
0000042d
ffffe9c8
fffffdda
00000809
00000b55
000018bb
00000a7d
0000022f
fffff8a4
ffffef2a
fffffe6c
0000024e
fffffc8a
fffff590
ffffdfd5
00001aea
000001d7
000000e6
fffffa94
ffffe1c7
fffff4b9
0000024d
00000079
ffffe685
0000089f
fffffd81
00001104
0000046d
00000e53
00000dde
00001e16
00000e83
fffffe68
00001ba3
000007b5
fffffa72
00000836
00001adb
000003c2
000006d7
fffff755
0000045b
00000010
ffffff28
ffffdcf8
000007f5
00000147
00000531
0000173a
fffff933
fffff9d3
0000012d
000005c7
0000262a
000004e0
fffffafe
fffff746
ffffdd37
fffffe4f
ffffe957
ffffe1bf
000024b0
00000065
000007a5
ffffeb00
fffffcfd
00000d97
00001550
00000008
fffffd6e
000008e9
fffffff9
fffffea1
ffffffc6
fffffb6c
0000225c
0000044e
00000441
000001ac
00000d81
0000152a
ffffdf79
0000067a
00000fc2
ffffff7d
00001979
0000278e
fffff400
ffffe0c9
fffff603
fffff12f
ffffecd6
00000dd1
00001458
fffff7a2
00000266
0000008c
000005b3
fffff1ab
0000201c
fffffa51
ffffff39
00000295
00000377
fffffde0
00000050
fffffaf0
00000c7c
ffffda31
00000716
fffffa63
0000007d
00001e75
fffffec7
00002e2a
fffff8c3
fffffe39
0000036f
000008a4
00000535
fffff263
fffffd24
00001954
ffffe6cf
00001736
ffffe767
ffffee47
000008ba
00001d6e
fffffdb9
000013f8
ffffff87
000018bf
00000ffc
0000017f
00000a45
fffff8be
fffff105
fffff54c
fffff797
ffffffcf
00000969
000000d7
fffff708
ffffef03
fffff98e
fffffdee
fffff7ee
000002d7
000002c7
fffff0df
000010f0
00000383
0000129f
000006de
0000073d
00000235
00001cea
00000ed2
fffffd84
00000318
00001c56
00000efb
00000662
ffffef47
000002d4
ffffece8
00000b8e
fffffde5
fffff392
fffffc13
fffffee2
fffff273
ffffe8d0
ffffffb0
fffffa83
ffffe8e4
ffffffec
fffff734
00001497
000001ac
ffffff39
000012e8
00000023
ffffd269
fffffae1
0000026f
000017ba
0000002e
00000bab
ffffff45
fffffc44
00000366
00002de8
0000041b
00000125
fffffdbe
00002069
ffffdd63
fffff482
ffffffb4
00000448
000011a3
000006a4
fffffae3
ffffffda
fffff9aa
00000566
fffff92d
fffffdc0
fffffff7
ffffed06
fffff5cc
00000142
ffffff5d
ffffe352
ffffdcef
0000019d
fffff844
fffff9dd
fffffb76
ffffd8d3
00000bd5
fffffa45
fffff94c
fffff3b2
000004c1
fffffe39
fffff29d
fffff8a7
fffff872
fffffeaf
000002aa
0000053f
00001b03
fffffc29
00000029
00002193
fffffde9
000007dc
00000431
00000dbe
000008b6
fffffed4
fffffc68
fffffbd6
00000987
fffffda7
fffff294
0000033c
00000351
fffff64b
00000c86
fffff950
00000878
ffffd920
fffff000
ffffd6a8
ffffc9fd
fffff9d3
fffff6ff
000002d1
00000274
fffffb35
000004ab
fffff50a
000007f0
000001d7
fffffc52
00000415
000001ac
fffffe7f
00000183
00001f27
fffff51e
fffff340
00001710
00000791
00000149
ffffdfcf
fffffdcc
fffffcda
00000afd
0000058f
fffff54c
ffffeed4
fffff825
00000b55
00000d3c
00000618
00003242
00000e55
00000258
00000544
fffff0b8
000009d9
fffff853
00000afe
000008fe
000006cf
0000094e
0000222c
fffff82e
000003d3
fffff092
000003d8
000007ab
00000c37
fffffaa3
000003a8
000024ba
000003a0
00000555
fffffe01
00000cfc
ffffef2f
fffffea9
fffffe3c
fffffafb
00001817
00000b48
0000049f
fffff1d8
ffffffc9
00000136
fffff462
fffff2c3
fffff6bd
000008d7
000004ad
fffff99b
fffffd4b
fffffd13
0000074c
000019ce
00000ccf
fffff996
fffffce2
000007b6
ffffd5dd
fffffaaf
000003c2
00000e96
00000aff
000003f6
000014b4
fffffc0b
00000b53
0000049c
00000b10
00000ac3
fffff75c
fffffb24
fffff360
fffff064
00001029
fffff82d
00000167
fffffd8e
000001b5
00001127
fffff976
0000076b
000009e7
fffffae4
ffffdcd0
00001786
fffffb26
0000235a
fffffbc5
fffffc37
fffffd09
ffffee3a
000001b1
00000396
0000092b
fffffd5c
000004c3
000009ac
fffffaee
000003db
00002171
fffffead
ffffef3a
000004f7
000008ca
fffffd6c
fffff73f
00000366
fffff9b2
fffffa28
ffffeaf5
ffffd1db
000012eb
fffffc72
00000e05
000002c3
ffffee75
fffffd19
ffffeb91
0000048f
0000010c
fffff826
00000203
fffffa5c
000012f9
00002eb8
ffffecda
fffff61a
00000eee
ffffee92
fffff904
ffffe4ce
000001cd
000001e9
fffff2a5
ffffead8
00000821
ffffd346
ffffef95
000002a3
000019f8
fffff9b4
00000667
ffffe878
ffffffa5
fffffdf5
fffffb7e
fffff466
00001320
00000a73
00002cd7
fffff48d
000007f5
fffff861
fffff9e5
0000027e
00000c6b
fffff653
0000017a
ffffff7f
000001fa
00000e36
00000bcd
ffffeb20
ffffe33c
ffffed4b
fffffeb0
ffffe824
ffffed81
00000044
ffffcc00
00001602
fffff690
fffff088
00000ae2
00000f0e
000013f5
0000097c
fffff06e
000007fc
fffffcc7
fffff42f
00000182
0000063f
fffff604
000006fc
fffff65e
fffffe34
ffffee92
ffffff81
00000172
fffff451
fffffead
0000075f
fffff989
00000bff
fffff6b1
fffff405
ffffffa3
fffff3e6
000005a4
ffffea3d
000002cb
fffff8cc
fffff08f
fffff540
fffff327
00000426
00000c79
000003d0
ffffffc5
00001b51
fffffafb
000001ca
000002c6
00003e76
0000214e
fffff2be
fffffade
000030f7
ffffe3e7
fffffd31
000002c9
fffffd3c
fffff044
00001176
fffff112
000000d3
fffff96b
ffffd719
00000a33
ffffeaa3
000015f8
ffffe7c1
00000be9
fffff0cc
fffff837
fffffd42
0000041a
000012db
000004a2
000008cb
fffffe5c
fffffc22
00000b00
0000133e
fffff98c
ffffe6a6
fffff7d0
fffff890
00000843
00000361
00002feb
ffffecdf
00000742
fffffb53
0000083b
000006a1
00000788
0000032d
fffffe95
0000029e
fffffd43
fffff3d0
00000bdd
fffff976
ffffe6c1
00000c44
00000abe
fffffd25
0000087c
ffffe95f
0000024f
00000806
ffffff97
000004c2
fffff470
fffff3d7
fffffb01
00001691
fffffffc
ffffedc0
fffff8d6
000007da
00000039
fffff716
fffffd5c
fffff749
fffffcbb
ffffffd4
00001255
00000644
fffff213
fffffc5d
00000555
ffffddc3
fffff7d7
fffff8c5
fffffec4
fffffecf
fffffec1
fffff3ad
00000256
ffffd8a4
fffff7c0
000022fe
00000b8f
00000220
fffffd88
000029d0
000013e7
000000a6
00000112
fffff846
ffffedf0
fffffa97
000007b7
fffff8a7
fffffc4d
fffffc9f
000000d3
ffffffe3
00000800
fffff255
ffffe0c2
000009eb
ffffeb7b
000000c7
fffffd6f
00000438
ffffec3f
00003cf8
fffff708
ffffefe4
000001d4
000009eb
ffffebac
0000349f
00001b21
fffff38b
00000f2b
fffffe0b
000016fa
fffffd60
00000839
0000166c
00000027
000009fd
ffffff09
fffff7c9
ffffd6b7
0000050f
000003eb
000032a3
00001239
000009cd
000002ee
fffffcaa
00000546
000023d2
00001bae
ffffff97
fffff87f
fffffe8d
fffffe56
00000aaa
ffffea03
fffffaa0
ffffc2c9
fffff617
fffffd61
fffff0ed
fffffc4c
00000521
ffffe71e
fffff7fe
00000f5f
000013f4
00001dfb
00001c75
fffff628
00001189
000009c4
00000187
00000246
000003ad
0000086c
00000166
00000362
00000d92
00000181
fffffb3e
000017a8
fffffec8
fffff1d2
fffff812
fffffe73
fffffe8f
