1001df90
003e001c
0010fe25
00ed0211
00fcfed2
ffe2ffd0
0080005a
0028001f
ff6c006c
feb5ffdb
ffb2029a
00860114
017ffe4e
ffdf0003
0075006a
fddf001a
ff7900e4
0019ffe9
ff8e00f5
0053ffe1
fe670065
00beff73
fe870177
0190feac
ff2f008b
0119fffa
ff25003b
ff86ffd6
000500f4
00ad00b0
ff9bfe8a
0102fe9e
007d00af
ff2800ee
01b6ffac
000d01e8
0095ff8a
0086feb7
fe830045
01310037
0105ff92
0045003c
00f5fed7
ff860082
ff5e0088
0018fde9
fe9500a2
ff8dffe8
00be00b5
ff66ff95
ffe80003
fff30333
ff49ffcb
ff6d0052
fffd00b6
febfffec
00b0ff89
ff51fede
ffaaff03
fec80036
0018003d
009d0019
00e600ff
017b004c
fe56ffda
fed1ff75
fd04ffe6
00e5feb2
ff050090
00220032
0035006f
000affc7
ff5dff16
007bff17
ff4f009a
fe65fe52
0055ffd8
0068027a
ff88ff1d
ffd5ffd6
ff33008d
00cc003a
fd3b0182
ff580022
0056ffd5
ffccffc9
fe1f01a2
0053ff91
00ad00a4
00e6005b
ffed00fd
ff66010b
00af0115
ffdd005f
ff74ffdb
ffefffbd
ff17003a
01aa00cd
ff73ffef
fe99ff64
ffc1ff0e
00360100
020fff68
fed4ff9f
fff2ffa5
ff9cff82
00ef0162
fe87fff6
01eeff9a
ff570092
ff7effb7
ff9d01c8
022bfddd
ffdbff74
ffd1ff6c
ff2f0180
003a003a
008e0121
00ba00f6
001fff2a
fee70206
011bfee2
0280fff9
fecb02af
022300c3
00b5ff05
ff99ffa6
024500a6
0055feb4
ff1c006b
fe78ff59
005e003a
ffa600ed
ffc80028
ff57ff83
ff94fe70
ff7affd5
00de0131
ff57ff16
ffbf0148
00450040
0099ff1b
ffd3ff09
fe99fff9
ffc1018e
ffab0024
ffcafebf
0210022c
00c8ffa6
006fffca
005fff8f
0106ff73
013dff75
ff15ff5f
011800fd
ff6effc9
ff38fe57
0024ff8c
00f600b1
fefe004e
00040012
012bfef4
fe980052
fff3ffc1
ffbf0085
0080000a
ffc30160
00eefff4
00840011
ff780222
fdfcfed2
ff830079
ffb30072
0057ff9b
ffff00f6
ff920097
00ba01b4
fea2ff98
ff53ffd7
fea00193
010400aa
0200fe9e
0027012b
fe72007f
ffae00ca
00e7fffc
ffd6fe5b
ff67ff54
000afecf
011efed1
0028007a
feae00c2
00dffd93
0103ffa0
0059003c
ff6f005b
01880095
0158002a
ff030064
fe23ff76
009fff9a
fe09ffc3
fef80098
ff9e00b3
00d60186
004c0095
000c008f
ffeaffa7
01630177
ff82ffad
01d6ff9b
000d0001
011100d6
00e8ff54
006a0125
ff4effbd
0080ff87
fd9402aa
ff40ff20
ff70ff85
ffbfff38
00a3ffc0
0162ffbd
ff95fc69
00190085
fd9efe4a
fec1ff11
ff740013
fef40018
fe910095
00aeffe9
ffc4ffb5
fffeffef
00ff0124
018d020a
ff2a00e3
fe1a005b
ffc9003d
00870048
007dffc0
006d0189
ff5aff02
0111fef6
00da01df
ff72ffe9
ff5c00d6
ffccff84
ff28ffc3
ffb0ffb9
feee005e
ff4d00ea
00d30012
009cfe4a
000bffcd
001500b7
004b005b
0111006e
0163ff95
00cc00e5
0124ff5d
00af0155
00e1013c
ff620014
003bffb9
ff4bffb1
fe98013b
ff3700f8
ff64ff2d
fdeaff25
00490164
ffe3ffb4
01f20107
fedcfe6d
00a2006d
008bfefb
008b0024
ff03025c
016b0013
ffa10191
ff5300a0
fe90ffe1
0209ffd4
00ecff09
0098fffe
ffce006a
ff84fecb
fe680164
ff02fe7b
fff00073
0097fee8
00750008
fdf4003a
007bff4a
00c6ff12
00ee00c2
0055ff0a
000bff25
005b01ea
ffb300aa
00d1ffea
fea20163
016e0039
fcfe00a0
ff940068
ffcffd5c
00b00287
ff93000e
ffcf006d
00cd00f3
005effa8
ffcdff3c
007e01ea
ffdc007a
015f021c
fe5a016d
019b0066
0027fecb
ffb4fe24
fe23fdef
fffe02a8
ffa8ff8b
00640134
ff21006f
0114006c
ff760005
007e006b
ff16fff9
ff9b00cc
ff50005a
0093ff55
00b2ff21
fee3ff11
0027ff09
ff73012a
ff180039
0376ff8c
ff72ffeb
018600e2
ff4a0033
ffbdfe00
00d200ee
0076006e
01eefeaf
fdaffeee
ff18ffac
fee2ff31
0067ffa9
fd99009e
0052fe78
fda200ea
008fff9c
feaf00ce
ff870055
ffa9ff29
ffc8ffee
0085fed5
00e800df
00f4febb
00ffff59
0313ffa9
002d0043
00c300ff
fd76ffc7
ff9dff8d
ffef0009
0080ff09
0169ff62
0196ff19
ff4b00b4
fe70ff83
00210055
00ee008d
fe21fee2
fee1022b
015f0062
fff30076
0036ff28
ffb30015
01060097
ffccfea5
ff52ff51
ff4bffe3
015cffdf
ff21ff56
0029013a
ff5900c5
0191ffe4
ffd8fe66
004dff99
ff280032
ffdcff08
000d00db
00e501b0
00310146
001e008d
0025fec4
ffc7ff2d
0137ff50
000f00ae
ff68ff95
01350146
fecefff2
0189ffc5
01a2ff68
ff07ffe0
ff470149
0094ffcd
006e0019
fe81feac
fee00068
ff54feaa
ffccfe79
0040ff7a
011100e0
ff10fe7f
004a0139
ffb0ffc5
010eff55
001ffef7
ff8b0125
008b0087
fec3ffb5
0067fdc4
ff030001
ffdf0152
fef6012c
ffd9fff8
ff90ffd9
006301ff
ffe6ffb8
00eaff74
009cfeca
006e0038
fdd9fe2f
011dfea0
00cafe8c
00bf01dc
0071fec7
0034fe7c
006d0043
0033ff4f
010bfea8
00a8002b
000101d7
ffd9feb3
ff7d0101
ffae00c0
0112024d
00bcff11
010c012c
feb4fefc
ff650150
0277ff50
feac0010
005dff81
00c50015
01270099
ff5dff70
007700ba
02bc002f
0188026a
ff0300ce
002f0104
010c009d
ffd30209
0066fff6
fefe0047
ff34ff95
008fffda
fff30046
ff720160
ff2c0077
00aaff7c
01590001
fe28ffd2
014ffefd
002dfe9c
006effed
0144ffe7
fffb007e
008fff6b
007d00f4
fec5febd
00330034
fedcff69
012100a4
ff35fe1a
009eff20
ff72ffdc
ff50009f
fffffefa
0111ff4e
00a0027f
011fff4d
005200c8
0061fdd7
015b0126
fe35ff66
ff6dff81
ff08024c
fea70083
ffb8024c
00a80410
0180feca
000bfea4
fed8002c
fe830019
000d0190
ffa10161
018cff4b
01c60076
00f00001
01e7ff7b
00530024
0018ff22
02f5ffc4
ff3bfe91
0065ff9c
fd1d0078
00bd0113
ffe3ffe2
007b0001
0142ff9f
01baff67
fe6700e6
002e0017
015e016b
0259fe13
00dc00e0
011c0071
0170ffdb
fe23fff5
01bd00f1
ffa7010b
ff7500b6
0106ff8c
fea3ffc7
00a7ffa8
ff730003
feecfec4
fffc004f
009a009e
00f3001a
0044fe36
0174fffa
ff2eff2b
007bff2f
fe6000da
0079ffd2
01c10034
000f00d4
0054ff2b
ffa0ff11
fd75028a
ffa9ffb1
ff59ff40
ff330044
0240ff51
ff5a00dc
00a0006c
019aff5a
fe0cff40
01400091
ffcefef9
ffe8ffe7
004c00da
fe6301df
00ad0085
01070015
0016005b
01120012
ff62fdfe
004000b6
fedf0209
fe5cffaa
ffe4fef0
feaaff55
ff99ff58
ffa50084
0099ff72
ff8bfe38
ff93ffca
012e0092
0153fef7
fee2004d
00bf00e3
015ffedb
ff79014d
010eff1f
fe8e0006
00b90133
009ffe52
00ca0031
00b10059
fea5ffec
001d00f1
ffe6000c
0088ffcb
ffc4ff02
ff500184
006e01d5
0020ff2b
006a018e
00c8ff78
ff740164
feaf00a2
006effe8
00140214
ffb6ffd6
ffd9fe68
febf0009
fdf6003b
00ce0040
fd9c00fd
00fdffd0
0001ff73
fe0c007a
fd8e00ce
fef900b3
00f80025
00e40142
ffc70014
ffc2fec6
01b6ff7f
00530032
005e013c
ff63ff95
000eff58
ff8a006b
011300c1
0028ffa2
00d4fd77
01080040
0082003f
fee8ffa8
fed9fe9d
fe28000a
ffe2ff51
fddefee1
00c90104
0008ff77
ff09ff6d
ffc1ffe4
00610040
ff13000d
004a0240
00c200ca
01e0ffb8
0132fe16
ff110197
0188ffa9
01040052
0078ff25
0128fed2
0122ff59
00f6ffa5
feb8010e
ff87ff10
0141ff36
00d101c2
004e0076
010bffe5
0156fec5
0083ff86
00c4fde5
01080057
ffb8fff0
fea9ff70
0097feac
013800a8
ff4a0128
ffa800a6
00e80058
ff4fffc9
00f200dd
fedeffe8
ffe8ffe2
01020198
ffa4febe
ffb4ff27
ff380241
ff93ff50
ffbeffd2
0045006d
ff4e0034
fdf0005c
ffe4ff3c
0033feaa
00fc00e7
fffbffe5
ffb8ffd3
01d10060
ffe4013d
008dfea3
ffaffcee
ff2b00a6
006e00ff
009a009a
007300da
ff23ffff
00a50016
fe560032
00240014
ff9a0055
010dff87
feabffb0
0115ffae
0058ff04
0059002d
fffaff09
00df0051
fe86ff0b
01a8ff63
ffbb0071
ffb000c1
ffdd0120
ff39fed5
003efff1
0043ffd0
0012010e
020bffea
fcb4008e
fef2015c
015ffffe
0014000c
fff9ff5d
0134ff38
ff5000c1
000eff4b
01a3ffea
ff9a00ce
ffd8ffff
00d400f3
0123ff88
ffe4ff21
ffc7feb7
ffadffe2
005d014b
008f0020
007cffe1
0107ff79
01d1fe80
000f0058
01600041
011effe7
fe4900de
011ffebf
00350067
ff47ff7f
fd98ffac
013101e4
fee5ffa6
0202fec0
0020ffe0
fecfffbc
0039ff83
0006000c
007100cd
fe490009
005f01e4
001fff90
ffe400e9
018ffe84
01c7ff16
01030021
fe32ff36
ffcafff8
ff99ff6b
ff9e016e
0028fe20
ff71010c
014fff61
00010136
fdd1010b
00f6ff90
fdf1ff2a
ffd70163
001a0063
ff3cff97
0103ffc4
fed8ff84
ff08ff29
007bff95
ff33fe8e
0118002a
002efee1
0096fff6
ff16fe85
ff95001e
ff4f0009
feb7fe89
010dff60
002b00f6
01c0fed7
0146ff29
fe50ff07
ff67fe7d
03530020
feabffe0
00fdfe31
fed000a8
004bffb1
01e3019f
00c1ff2b
ff2efe3a
ff830158
ff52009b
011c0170
ff67ffac
ff9affc0
fdecffd6
015f00ef
fecbffa5
0060006e
ffdb0191
fee00225
0052ff4b
007ffece
009d002d
ff7bff38
005c00d3
014c00eb
01ac019d
fea0ff2d
000dfeed
011dff53
fe940153
00580027
011b0248
00c60011
008a00fb
002a026d
fe71ff99
ff56ffcb
01e9ffdc
00430122
ffa2ff97
008cffde
ffa4ff09
0045013f
fee7008e
00a50141
00f30040
0005ff0d
00970046
0020ff76
fe4b005e
014b0052
ffe2ff9a
019201fe
ff07fe00
009dffb1
00c8006b
fe9001be
00010069
0201ffdc
ff14003e
0075ffdb
0047feb9
000fffc5
ff88ff22
fdfd013b
011c002d
018601c6
ff400020
ff3fff83
0010ff5b
00eaff63
01da006a
00c0017a
ffa6ffe3
010001c4
0108005a
fefe012f
006300c5
ff86ffee
00a000d8
ff1300cd
005b00b3
ff5b0125
fe78feb2
fe9efe41
01910133
00cbff36
00e8fff7
ffddfea1
0088ffb9
0095ff87
00d5fe51
fec10071
007bffc3
016e0036
00d40088
00a4ffcc
fecb0099
0001004a
ff66fec3
00d6fe84
01f2fe9d
ffabff6a
ff2a00cf
003f011a
ff8d00f8
00fdfe74
009bfe67
00d600f1
fe54ff9e
028c0272
ff19fecf
ff9afef9
fe280114
ff44ff87
0005feed
008500db
fedaff3d
009fffe4
fe0effb7
fe83ffc5
0227ff52
ff4cfef8
008c0035
0000ff8b
002a00ec
ff88ff2b
0082ff72
0131ffab
005fff2f
014cfe80
fe650039
0043ff2e
ffacfe21
0036ff69
ff1c01a8
0153ffb4
ffdbff1f
0289ff25
fd6b0060
ff4d0142
ffca0076
010bfde6
ff43ffc3
0006fecc
0082feb0
01e90126
006cffcd
ff64feb8
0075007a
00bafe54
01f901c8
004e01a9
ffe400fd
0009ff93
0053ff40
ff4a0052
ff5a000a
feb2ff75
012000cc
00310110
00c400c7
00950107
008e01f8
feb60197
006e0034
fe95fdc5
ff32ff4c
ff57ffc0
ff820054
ff4200cf
01ddff13
0096015c
ff88ff9f
00e20002
ff77ffe9
0037ff9e
ffe8ffd8
009cff58
00230037
ff5b0098
010dffa3
0018fed1
fea6fe82
ffe3014f
fe23019e
006d00ef
ffe800c1
0096ffc8
01770245
0012ff93
fff40069
00eb0036
ff44023b
0128fe8c
ff290070
00f7fefd
00df0028
fe02ffaf
00e7000d
00ac01a0
ff91ff7d
fe50ff99
0294feba
013000de
ffa70080
0084ffbf
0112ffe3
fe94004d
00530171
00260024
00fcff43
006dffbf
ff40008a
ff5b0011
ffe5ffd9
01230083
00b7ff30
0120ff51
000bfe51
0175fee6
fcd7ff6f
01660112
0109018d
ff000018
00000221
ff7ffd26
fdcbffd9
007efe42
ffffffd7
ffedfffb
00360041
000b007b
fff8003c
ff9fffdd
001fff7a
ffb50006
003a0044
007bffea
fff8ffc8
fff1ffb0
ffffffdb
ffe5ffec
ffd4001e
fffeff7d
ffe10009
0001ffc7
ff7effeb
ffd0001f
ffa60009
001afff1
ffcfffe1
fff90006
0067000d
0070ffcd
0036fff0
ffe5ffcd
0059003d
001affc0
007a003c
fff8fffe
fff30013
ffe50021
ffe9005b
00030012
ff9eff9d
ffed005b
0006000e
0046ffb3
ffe30006
004dfffe
000cff7f
ffc4fff3
000d0036
fff90048
ffdd0018
0053ffdf
0060fffc
001fffb8
003a001b
00130051
ffd70080
ffd5ff99
000a0069
0016fffe
002fffb3
ffde003a
001e0041
001a0084
fff00004
fffe0016
003d00ae
005affc3
ffda002a
ffe3ffdf
ff9c0030
ff98ffb0
ffa40009
001a004b
001b0041
ffa6ffce
0030ffc8
ffe50051
ffa30026
007dffeb
ff950041
00aeff90
ffea0007
ffde003f
00040032
0051ffea
0097ff6a
ffd10069
00010006
ffdc0016
00270061
ffdd0022
000dfffe
ffd00012
ffb9fff0
0008ffe1
001cffc6
0038ffb2
ffbc0004
001e0019
ffa3ffec
ffd500a4
fff00035
000d0036
0010ffba
00100056
00420040
0019ffbe
0030fff5
00310039
00be0013
ffb8000d
000effc5
ffe1ff9f
0001004f
ffbfffd1
0002003d
ffe4004c
ffff0043
000b0081
ff9cffc8
ffb4000c
ffc7003b
ffbf0080
002aff8e
ff6effa3
ffbaffe0
003dffba
ffc5000c
ffdf004a
0008ffe9
0012006f
00ae0018
ffeeff79
0006ffe2
001affd4
0016001b
001fffcb
ff610064
ffb3fff3
ff920021
00680036
00390088
ffe1ffe5
ffc40020
ffebffee
0010ffe4
ffd9fffb
001e0023
0025ffa3
0014ffd3
ffdf0043
0037ffe6
00bbff52
00390011
ffa7ffe9
ffb4ffd2
00330000
ffd1ffad
00270012
ffdaffe5
ffe4ffe3
fff7ffb2
00650015
0034007d
ffbf0038
0056001a
ffec0039
0012005d
003cffb4
004cff9a
001dfff5
0042fff4
fff1ff89
00230024
00690020
0035ffa8
ffc60013
0007ffc4
0027ffd6
00340027
003a0012
ffbbff82
00530027
0043003e
ffbbfff6
00040023
ffefffd8
00540069
ffeb0063
000fffe1
ffbdffd9
0006ffe3
fff4fffa
0015004b
002a0019
0010ffdd
00a6fffe
ffd7ff5f
0039ffd2
ffddfffc
0009003e
0027fff0
0050ffce
000e0020
000f0026
fffe004d
0026ffe0
0009ffe6
fff0ffc0
fffeffff
ffe2000f
fbab043d
fffc0047
003effdd
000ffff1
ffed0050
0046ffec
0057ffe2
0009ffac
0020ffc2
001cffdb
0002ff98
ffbefffb
0018ffe9
ffd2fff4
0003000a
ffa0002b
001bffdd
00040050
ff6cffdb
0064ffdc
ffccffdc
00430026
004f008d
00dc0055
00160041
001b0008
00240083
ffb9fff6
001e002c
ffdfffcd
ffcaffbc
ffd9ffbc
ffc9ffb5
ffb3ffdd
000f0022
ffb1ffdf
0003fffa
fff6ffb7
00120020
ffde0029
003effff
ffdcffc3
003e004c
ffbc002e
002e001d
00480046
0024ffd7
00130019
ffffffff
ffceff7c
006d0061
ffb7ffe6
ffad0083
ffeaffd1
000a0011
ffdefffd
00570009
fff60045
ffc6fffb
ffab001b
ffd8ff9f
0022ffee
000a0002
ff8b001a
ffff001b
ffc30003
ffdbff9f
ffc4003f
00570000
0060ffe4
fff4ffe6
fff9005e
0008003d
ffe3ffbb
0027003b
00380018
ffefffba
0045ffcc
0057ffcd
ff8f0003
00250011
fff90005
0017ffdf
001fffef
000e001c
0036fffb
ffe8ffd9
ff76002b
ffde0017
00bffff8
0031ffca
ff6e005b
003a0019
fffdffd9
0072ff35
ffcd0026
ffd60018
0007ffea
0024ffcf
005f0021
0055fff1
0043ffd2
ffd6ffca
fff9ffd4
ffcd0033
ffabffca
fff2ff9b
ffe10036
ffb3ffb6
ffab008b
0047ffa6
00130049
000efff3
ffc00039
ffb4ffe6
0001fffd
ff980040
0089000c
ffe8003f
003e007d
ffd50033
0062ffe6
007e007b
0061ffec
0003ffc5
ffd9002a
001c0033
ffba005b
ffd10015
ffb4ffce
ff9afffa
ffb20020
ffba0048
ffaf0070
005a000b
fff60037
0012fff5
ffe3ff9a
ffb0ffd8
ffef004d
0022ffc6
ff99ffab
ffe5ffda
00350021
ffd20009
006dfff2
009bff73
ffedff5a
0020ffb2
fffb006f
00270009
ff88ffcd
fffa0022
ffed0064
ffac007a
0021ffa9
ff9e0043
ffb6ffda
ffa6000c
ff9effab
000a004d
002a0028
ffb20053
ffe3ffd5
ff90001d
ffceffee
0038ff94
00350011
fff6ff9c
ffb40026
ffb6fff0
fffbffc3
000f004b
ffdeffe7
ffa1000e
ffc40045
ffc00027
ff9d0031
ffd3ffb0
00a5fff4
ffebffb2
ffe9ffd5
ffecfffb
00880055
00180013
ffd4ffd7
ff9b0011
0057ffeb
004c0029
fff70019
00780036
009b0025
0026ffb4
ff780029
ff9bfffe
fff7000a
002f0033
0005001c
ffb6ffee
fff9ffe6
ffc6007b
006affa5
ffeeffd8
00160072
00050048
000cfff0
ffa6ffd6
00400045
00430001
ff90fffe
0004005b
00280004
001e002a
0034ff96
00290032
0037ffb0
ffe1fffa
fff9ffd3
fff0ff90
000dff96
ff7a008b
0044005f
ffb2001d
ffe5ffc1
fff0ffee
ffaafffc
ffbfffdc
fff20035
00340047
002a0031
003bffb1
ffbefff5
fff20022
00490027
ffdeff7f
000fffd3
ffde002a
00b3ffcb
0027ffd9
ffedffe0
0026003b
ffd1ff9e
ffea0090
ffd5000c
ffbfffbb
ffaa0041
0037fff5
002dffe0
ffeaffc4
ff96fff0
ffcaffcd
004f0057
ffc1ffaf
ff7fffc3
ffdfffd6
00ba0017
fcc703ae
000affcc
002cffc8
ffbfffea
00250001
ffea004f
ffdb0039
00780016
004e0022
0046ffbd
00690019
00440022
00240006
0006ffd2
ffc2ff77
00070096
0018ffc5
ffad0021
0078001c
003dffd3
ffc0ffd9
ffed000b
fffa001a
000c0000
ff9effb5
ff9c0025
fff0fffb
0014ffcd
fff9ffa1
fffcfffd
ffce0037
000e005e
ffa10068
ffc5ffc3
ff97ffb2
ffe8ffa6
ff90003a
ffc1ff8a
00760007
0027ffbd
ff5f001d
001affcf
00740030
0026003a
ffe10020
ffddfff0
ffc40029
ffb9007a
0001ffcf
ffda005d
001d0080
007dffa7
002dffab
ff6f0008
000c0029
0082ffac
ffb7002b
ff67ff79
ff89fffd
003a001a
fff3ffe4
00420005
0070fffb
00360024
ff94ffd1
ffeb000b
ffd9fff0
006d0040
0067ffb0
ffb30020
000a0064
00ba003a
ffc80048
ffbaffc3
ffa60080
fff3ffa7
ffc1fff3
ffc2ff8f
ff9bff73
ff71fffe
ffa4fff0
ffcd0013
ffe30040
ffd5008b
0032ffc6
0031ffc0
00290007
ffce0021
0065ffa8
ffefffa6
ffc7ff81
0026001f
fffc0002
ffe90019
ffefffec
00490027
0034ff8c
ffdcffcd
ffc40056
00220058
fff60000
0096fffd
006d0029
fffa00b0
ffa9fff9
002bffe6
ffdeff40
ffea0060
fffa001e
fffd0033
ffb7ff7a
0009ffe8
fff9ffb4
ffe4ffed
ffe4ffea
001c0077
ffb7ff7e
00930009
00340050
fffd004d
0009ffc6
fff30098
00360009
fff10049
ff83001d
00b1001d
002e0021
004c006a
00060079
000f0005
00250030
ff0900b4
ffedffe4
0027fffa
ffe3ffe0
fff4ffdd
0018ffc2
0059001a
fff0ffcf
003dffdd
0008fffc
ffe9002c
fffbffff
006affef
00050043
ffc0ffbc
ffefffe0
ff94000e
001b0063
0026fff0
fff50014
0031009f
003afff5
00120055
0071ffcc
0001003f
0019ffc4
ffef0023
ff6d002d
0014ffe0
ffc70059
0043fff1
ff93ffe1
ffd70044
0042ffd0
004effe0
ffd9ff93
ffe40080
0062ffe2
0003005e
fff50016
0024003d
005eff8b
004affad
0009fffb
0025003e
ff29ffa0
ffb2fff0
ff97ffbb
00640019
00580019
ffb2001a
ff7bffe7
006fff7a
0016ff8b
fff3ffab
fff4001c
ffd3002c
0029ffc2
ffda0069
00580001
ffd9ffb7
fff80006
ffeaffd6
00440022
ffddffe6
ffefffe1
00190025
ffc800c2
00050043
00a50066
ffe3ffcd
ffbfffc4
007fffcc
0085ffd7
ffabffda
ffafffd3
ffdaffb0
fff8000c
0072fffc
fffa0067
ffca0006
0011ffcf
0035ff93
0017ffd8
ffc7ffef
ff810088
002cffe6
00020031
ffd8ffeb
ffa50067
ff8c000b
0015ffbb
ffec0078
fff3ffae
00310043
ffd3000e
fffe001c
fff0ff97
0016001f
ffa4ffaa
ffe0ffb2
0038ffe5
00500047
ffaaffb3
ff90fffb
0035ffdd
0030006a
00200036
ffb9fff3
ffe8ffb0
ffb9ff62
004bffe1
ffdcffa0
ffe40003
00320034
005e0060
ff94003a
ffe7ffed
ffba0043
002e0051
ffcf00a6
fff9ff45
ffad00ad
0019ff76
0063ff8a
ffccffe7
004b0036
ffa30014
0022002b
00250037
004d0006
fff2ffcd
000bffd4
001e0007
003a002f
0030ffe9
fff9ffbb
0034ffda
ff710093
00400015
fffeffd2
00450073
0008001b
001d0006
0030ffcc
007bffc7
001f006a
0087004b
ffb20071
ffcdff90
fffeffb0
ffca0029
0036ffb5
0080ffea
00140047
ffe40032
0011ffe7
ffb40045
00270006
00180039
00050008
ffde0014
ffd6004d
0019fff7
00270002
0067004c
0018fff8
005a003d
0088000e
fff3004c
ffb8ffc3
005a000b
003a0053
ff5b0028
ffc4001a
001b0061
ffd1ffe6
000f004f
ffdcffd2
002aff92
fff9000b
008ffff8
ffd70022
ffd8ffea
ffdbff90
0042002c
00500037
0029ffd1
00320029
ffe70026
0001004a
0038ffe8
fff3fff3
00560000
ffb50068
fffb000c
ffb50079
0091ffef
0009ffc5
ffe6ffb8
fff40024
ff82005f
ffef0025
ffe4ffe7
0056ffd7
ffd4003d
ff6900d2
ffb0ffde
0031ffd5
003cffa7
ffc9ffc4
0019001e
0079fffc
ffc9ffbf
0003ffef
ffaeffcf
0000ffe0
00620007
00020027
00260015
ffe60022
ffd2ff96
ffcd0020
00270014
ffc50017
ff8e0019
ffc7ffeb
001dff4d
fff2ffde
0023ffd0
002dff9a
ff89ffe7
ffdb0022
ffa8ffb6
ffa5ff8b
ffcdffa8
ffe8000a
fff00028
ffc4fff8
ffce004a
00410011
ffb7000d
00050068
ffd9001e
fff20022
ff5f0031
00ae001c
005cffc3
00340014
fff3002a
ffefffb7
ffe2ffbe
ffe3ff9b
fffffffc
ffb80028
ffd9001c
ffd3ffe4
ffd0002c
ffb60000
000a0046
0014ffcd
ffcf0073
00540065
007cffd6
0040fffe
fff4002a
0027ffc9
00250009
0032ff99
ffc30002
ff9d0044
0008001b
003f004a
ffdc0042
0040004e
007a0006
fff30003
ffc4ffcd
ffbe003e
00250046
ff7fffb3
fed4ffe6
ffd3ffe2
0025004a
0008ffd7
00180078
0024ffa3
ff8affd4
fff4fffb
ff420001
fff9ffc8
0017ffc0
004b001f
ff91fff4
001f0047
00740093
ffe8ffaf
0009fffe
fff2fffe
0030fff5
ff760014
003effa6
fffeffec
fff8fff5
ff75004a
ffa50053
0032002f
ffa2ffe6
ffc60016
00630042
fff60034
002cffef
000a003c
ffd50014
ffcaffb8
ffa5ffaf
ffc7ffae
ffcbffce
ffdcff7c
fffd0054
00060017
ffceffa0
ffe3ffdc
ff5a00b8
fff9001d
ffacffb1
0005ffa9
fffeffef
fffaffe4
ffeeff69
004c0033
ffc0ffe5
fff7ffd4
001bfff4
0034003c
fff4ffb8
00750055
0021ffcf
0074ffd6
ff89001a
007dffd5
ff9dffe0
ffccffa0
ff82fffe
000afff3
ffa90087
ffc4ff8b
ffb2fffb
ffcb0002
0001ffdc
ffe8000c
0047003f
0008008f
fff9ffc9
ff87ffa1
003affb3
ffc2006b
002aff8b
fff7ffd5
ffdc0037
0008004d
0043ffce
ffca0015
00160041
ffa1000c
ffbfff8c
000c0019
ffc2fffc
fff20023
0010007e
0015005f
ffb5007c
ff4e00ac
00490017
001d0048
0056ffc5
ffc5007c
001b0001
000dffca
0072ffda
ffd10019
0024ffd6
fff9000b
ffdbffd4
003b008e
ffeeffde
0033005d
00040037
0018000d
ffabff94
ffc30068
00370036
0005fff9
ffccffed
ff63002f
000f0009
000aff87
001e0063
fff4ffba
00470057
ff6e003c
0086ffd3
0002ffaf
ff88fff6
fffeff75
00010040
003f0016
0013ffe8
000bffe6
ffe8ff4d
000c0060
ffdeffb8
fff50062
00550027
00390005
ffcbffc3
001bffdc
fff30021
002b0052
ff87ffc1
0003ffcf
0042007c
0084004f
ffd6ffda
ffe60008
ffb20006
0007004b
ffeaffe7
0002ffdc
00001f76
000008a2
0000077c
00000221
000003c5
0000001c
ffffff7d
00000884
ffffed30
00000b82
ffffd2f2
0000000c
fffff8ed
000006bc
00001226
0000005f
fffff534
000003b3
ffffe92d
fffffd30
ffffe22c
ffffe738
fffff7eb
fffffd91
ffffff73
000001e8
00000666
00000900
000011fa
00000265
fffff9f0
00000586
00002042
00000cb3
fffff6ba
000004ac
00000521
00000587
fffffdc7
fffffce2
ffffe281
fffff42d
00000442
ffffdad6
ffffe240
fffffcec
fffffd21
00000260
ffffffe9
ffffabe8
fffffa7d
000002b0
00000379
00001491
00000bff
000014c0
00000c69
00000b8b
fffffe00
00000510
fffff2ba
00000eb7
fffffc28
fffffd75
fffffd25
000005d2
fffff893
ffffff3f
000001d9
fffffcfd
00000047
000009b4
fffffef6
00001a32
000004a4
ffffe9c0
fffff360
00000449
ffffffc1
fffffca7
ffffd313
fffffca8
000002f9
ffffffa5
ffffcb25
fffffc1f
00000201
fffffd11
fffffefa
ffffee3d
00000801
000000e6
fffffebc
ffffff93
fffffc0d
0000238e
00000357
fffff7e6
00000ee7
00000db4
00002ed9
fffffcb9
fffffdc7
000004e6
fffff4a6
00000ee6
fffffd5b
fffff302
0000002d
00000b7e
00001c67
ffffff71
ffffff33
ffffe426
fffffe1e
fffff384
fffff6f5
00000366
00001186
00000234
0000472e
ffffeb6d
00003a90
0000120c
00000507
ffffe51c
fffff40e
ffffff93
ffffe976
00000506
fffffda8
00000124
000002ec
fffff777
000006b6
00000c94
000009d7
000012a1
ffffff5c
0000007a
000002b4
00000ee6
fffff707
fffffe48
000005b5
00004a86
fffff908
ffffff53
fffffd47
fffffe9c
ffffecad
fffff264
ffffef48
00000042
00001b2f
00000588
fffffe03
fffffed3
00000086
000012b7
00000174
000002ed
fffff914
000003a7
00000cfb
fffffe6a
fffffa53
00001afa
000022c5
fffffb5b
000003da
00000164
fffffd71
000002b3
ffffe3fe
fffff396
fffffeee
00000c08
000010cd
ffffc439
fffff112
fffff2f5
fffffb84
fffffc8d
00000482
000011eb
00000937
000019f9
0000015e
000012dd
000003d2
00000f23
ffffff03
fffff489
ffffe6d5
ffffeb77
fffffd8c
fffff7b4
ffffff90
00001627
00000844
fffffbdb
fffffe79
0000008e
fffffb84
fffffd78
ffffefea
fffffc7b
000020ac
ffffffc8
0000155e
fffffba9
0000026b
fffff7d8
00000034
ffff8f43
fffff0de
00000da0
fffffd77
ffffff08
fffff185
00002be2
000004ba
000049a2
fffff5f2
fffffcb1
000007a5
fffff6fa
00000319
00000740
fffffef3
000011c2
00002030
00000d41
00000cb6
00000049
000001c3
fffff46b
ffffec97
fffff93d
0000093c
00004a5e
00000fcd
ffffff32
0000019e
000008ff
0000035a
ffffef11
ffffee66
fffff17c
00002382
0000006a
000001a6
00000369
000015e2
00001dc0
00000aa7
00000827
0000067d
00001875
000004fc
fffffe08
fffff907
00001e4a
ffffff17
00001518
fffffdb1
ffffee81
00000129
ffffacf7
fffffc5e
fffffd13
fffff22c
00000830
ffffd447
ffffe6c4
ffffed73
fffffad9
ffffffae
fffff6a5
00000a10
000006c7
ffffffda
000015b3
00001ed4
00000c7d
fffffdfa
000000d2
000000df
00000387
00000101
00000899
000009e9
0000082c
00000130
ffffda7d
fffff989
fffff78d
fffff767
fffff2a4
ffffc9f5
fffffe06
00003261
fffff8c5
fffffed5
00000ad3
fffffde8
fffffe7f
00000275
fffff7f3
fffffd3f
00000d99
00002aa2
00001a40
fffffb13
00002293
00003aa2
fffffb34
ffffff0a
fffff48f
fffffc9e
fffffd40
00000177
000008d1
000004b9
000002fb
0000020d
00000862
00000b64
fffff1b2
fffffb84
ffffefcc
fffff601
ffffe975
fffffbea
ffffdfd6
ffffffd5
00000aba
fffffea6
000000b1
ffffb5f4
ffffd53a
fffffd73
fffffc37
fffffe70
fffff586
00000979
000025b4
00000476
00001f91
00000139
00000116
0000010e
000006f1
ffffee79
00002177
000009c9
00003ee2
fffffaeb
fffffb82
fffff249
00000333
00000106
fffff954
ffffdfc0
ffffdec5
fffff6d8
fffff43b
fffffe56
fffffaa4
fffff2ae
ffffc8fa
fffff50f
000003df
fffffd78
fffffee4
fffffa24
ffffeb67
fffff971
000004ea
000001c8
00000bfa
00000180
000000a3
ffffeeb3
ffffef1f
ffffff2f
fffff4db
000003d0
000007d4
00002586
00000d53
0000037f
00000d96
000000b2
000004c4
fffffb99
fffffebc
ffffe988
ffffefb0
00000b5b
00000a88
00000795
000008f6
fffffb95
fffffea9
000019a8
fffff33b
ffffe832
ffffef73
0000024b
fffff8bf
00001504
00000a62
000004b8
00000c05
fffffd47
fffff434
00000191
000009f2
00003ae1
000003aa
fffff852
00002130
fffffee4
0000005c
ffffde34
00000106
ffffef5e
fffffca7
ffffff7a
ffffb950
fffffcc8
0000208c
fffff8c0
ffffef8e
ffffd69a
fffffe8e
fffffe2a
ffffeb06
fffff7a9
ffffff0a
00001487
00000967
00000243
00000a99
fffffd28
000016bd
ffffdec1
fffff91b
fffff91a
000003c6
ffffff30
fffff8f3
fffffbf2
00000dda
000006f4
00000760
000006de
00000f09
00000399
00000e9d
ffffde32
ffffffef
00000e72
000004c6
fffffff3
ffffffb9
fffffdaa
0000017a
fffff8b1
fffffe5e
ffffdf7e
fffffc92
0000069c
ffffff8c
000005dd
fffffb26
000004e9
00000650
ffffecb5
ffffff83
000014f5
ffffec30
00001972
fffff23a
00000356
00000782
00001593
00001059
0000078b
00000e20
fffffd27
fffff450
ffffd493
ffffe862
00000190
000020fa
fffff4c9
fffff572
ffff6ddf
00001cc6
ffffff6c
ffffefde
fffff639
000006c7
fffff4b3
fffffac7
000014f8
00001079
00002fd0
000001f3
00000521
fffff323
0000072d
00000713
00004c7b
fffff85b
00000123
00000086
fffff99b
000020f4
ffffe09c
ffffffd5
ffffd87c
ffffbbac
fffffeeb
fffff35d
fffff14f
00000c54
ffffe9d9
fffffd97
fffffa1e
ffffeb3f
000001d1
fffffe04
0000000c
000008e2
00000521
fffffe39
0000048d
ffffed2e
ffffff8b
0000056d
000007ed
fffffffc
000000f8
000018ba
00000466
fffffa58
0000020f
ffffd9cc
fffffb9f
fffffd13
ffffffd4
ffffc82e
0000073e
fffffdc1
0000156e
000004eb
ffffe664
fffffdc0
ffffff50
ffffffdb
000006ef
00000741
fffff9d4
000000d3
00000c92
000017eb
fffff25d
00003654
fffffac1
0000004d
000000d6
000003f1
fffffdc9
000007af
fffff7fc
ffffffed
00001477
fffffdf5
0000032b
fffffc82
0000198f
0000054d
fffff3c6
fffff2f6
fffff90b
ffffe5cf
00000129
fffffad5
ffffff89
000001c9
0000001d
fffff51a
fffff7b4
ffffdcd4
000002ef
fffff9cc
fffff895
ffffeb8d
000002b8
000005a9
0000029a
00003569
fffffe40
000015bc
0000074f
000000d4
fffff81d
00001c09
0000091a
000000f1
00000ea1
00001954
fffff8f7
00000515
00000346
ffffff7a
fffff582
00001595
fffffb58
ffffe9b5
fffffe35
000002e6
fffff5fa
ffffe213
ffffff19
ffffdde8
fffff30e
ffffff9a
fffffd6b
00001854
00001e39
000005d8
00004b36
00000506
0000046a
00000984
fffffea4
ffffffcc
fffff560
000000f1
00000596
0000114c
ffffdfef
0000159f
0000127a
00001240
00000029
000016ca
fffff810
fffffd6a
ffffeb1d
fffff46e
00000c45
00001f39
fffff92c
000004f4
ffffeb38
fffff8ed
00000b76
fffffa52
000001a9
0000052a
00000ba5
fffff4ae
00000c87
00000422
000009c0
000006ce
fffff821
fffff529
fffffead
fffffa89
00000dd0
fffff784
ffffe4bf
00000975
000001fb
ffffff98
fffffc2e
ffffeefd
fffffaf8
00000d49
fffff1bb
0000006d
ffffff3d
00000f7d
00000073
ffffdce4
ffffbe80
ffffff46
fffff71f
fffffceb
fffffa0b
fffff459
000002b0
00000d10
000000b8
fffff82d
000001ff
00001114
fffff2ae
ffffee26
00000581
fffffb67
fffffd88
ffffe943
fffff9b6
fffffaa9
0000027b
ffffeb72
fffff9c3
ffffffb6
fffffed3
fffffb51
fffff7b8
ffffed56
00001e38
000015bf
00000047
00000381
ffffffb1
fffffa75
fffff967
ffffe5d9
fffff532
fffffe8a
00001471
fffff931
00000e6e
fffff5f1
000000b6
00000856
fffffa03
000002d1
0000042e
fffff76f
00000204
fffff15a
ffffe546
000027cf
00001388
00000366
fffff7cc
00001c4f
000000d5
ffffedf4
ffffe776
00000026
00000659
00000672
ffffffb1
fffffcab
fffffabb
ffffff9e
00000108
fffff28e
ffffe547
ffffe159
00000320
fffff26c
0000025e
fffff989
fffff597
000029fe
00000176
0000142f
fffff2b2
000015ea
0000132e
00001350
fffff9d3
ffffffb2
00000203
ffffe543
ffffef45
fffff80d
fffffb3b
ffffec48
fffffe01
fffff482
fffffea2
fffffcbf
00000549
fffffdc6
ffffd4b3
fffffcad
ffffeeec
ffffef11
fffffed3
00000e4a
0000161b
000063cf
000012a0
ffffe6a4
fffff8f2
fffffe7e
00003037
00001606
00000a78
ffffffdd
000002ca
00000470
000004bc
fffffd30
ffffdeca
000005c9
ffffeb59
fffffadd
fffffce5
ffffda5a
000003c4
fffff612
fffffbf2
fffff0c8
ffffffc2
ffffeead
ffffee3b
ffffe556
000009b5
0000028d
00001bd4
fffff7ce
00002221
00000579
fffffe57
00002fbe
ffffdc00
0000022e
fffff34b
ffffeda6
000003a5
0000055e
00000ba2
fffffb72
00000b1c
0000068f
000003ec
00000158
fffff7dd
fffffdb8
fffffbe7
00001306
fffff910
ffffba52
00000752
00000d5d
00000275
fffff990
fffffea3
ffffd26f
00000d70
fffffa9d
fffff5bd
000000ae
fffff433
00000f2e
000009f6
000003bd
00000766
000007f4
00000155
fffff8a6
00000b16
000003d9
00000251
00001ed7
ffffffda
00001b93
ffffff61
0000028e
ffffeda6
fffff172
fffff53b
000003d9
ffffd76c
ffffdd2d
ffffe61b
000000b9
000007e2
fffff976
fffffbe4
000011a8
fffff5ba
fffff657
0000019a
fffffab4
000003fe
00000297
000002ee
fffffb51
fffff0a1
00001e63
ffffc5e6
fffff66b
fffff517
fffff99f
ffffff39
0000142d
000011fc
00000fe0
00002a60
ffffef8e
000013ee
000010c4
0000009b
fffffea7
fffff25e
fffffbc1
00000f11
0000005c
00000538
0000071e
ffffeeee
fffff98a
00000168
fffffb2c
fffffb26
0000016c
0000053b
fffff9c3
fffffed1
fffffede
00000eea
00000080
fffff149
fffffba0
00000056
fffffbf0
0000028d
fffff1f5
0000041d
00001535
fffffdb7
00000cc8
000005b4
fffffe0e
000000a9
00001097
fffffdd0
fffff3af
fffffeed
fffffb97
ffffd284
ffffeb02
fffff046
0000006c
fffff6e2
fffffe39
fffffecc
000010f6
00000848
000001d5
0000083f
00000b26
00000204
00002652
fffffe5f
ffffce3d
fffff495
fffff94e
fffffbac
0000152a
000034b0
fffff5ac
00000480
00000b96
000008c3
00000363
000000b6
0000138f
fffffce7
00000390
00000d9f
00000d41
fffffe7a
00000cae
00000f61
fffffc43
000001a3
fffffa30
ffffbc48
00000012
000004df
fffff5cc
ffffd77e
00000aab
0000064b
fffffb06
fffff660
ffffcca9
00000720
00000bbd
000002e4
fffff07c
00002374
0000076e
000003d9
00000446
fffff6ad
00001463
000004fe
0000026a
ffffe558
fffffee4
0000034e
00000501
000000cd
fffff7bc
00000291
fffffb65
00000177
ffffe442
ffffb037
000017cf
00002129
fffff826
00001705
ffffd5cc
000016b9
000022d8
ffffdd89
fffff9a7
00002de4
ffffff35
000004cd
0000014a
fffffaab
fffffa14
00004ac6
00000168
fffffcce
00000088
fffff790
0000016a
fffff3e4
ffffffcb
00000679
00000602
0000228f
fffffa2d
ffffdaa7
fffff0e6
000016d1
fffffe79
fffffe99
fffff698
000006f6
fffffeac
000017c1
000012af
000006c8
00001774
fffffbec
ffffde84
fffffb63
00000516
00000f98
00000bfe
00000d3e
fffffe6a
00000029
fffffefd
000008c4
ffffeb7c
ffffec03
fffff57c
ffffe70e
fffffc05
ffffff86
000005de
fffffda1
fffffac8
fffff791
ffffedc5
00000409
ffffef54
0000054a
00000af2
000002b2
0000000f
fffff64b
ffffd7bc
fffff639
00000b03
ffff9962
fffffb5c
00000d77
fffffe7f
00000040
ffffff42
fffffc80
000008e7
000003de
00001b32
fffffcee
00003a2b
00000223
fffffba2
ffffff36
fffffd61
00006905
fffffb15
ffffff6f
00000273
ffffebf9
fffff73a
ffffed0d
ffffeecc
fffff4ce
fffff1c2
fffff741
000003c8
fffffab1
000008f4
0000099f
00001016
fffffbc2
fffff565
00001ab8
fffff88a
000024cc
fffff8df
00000398
000005ca
0000111a
00000ec4
fffff296
000001a4
000009f3
ffffd544
ffffb3a9
00000135
000000bb
00000449
fffff8fe
ffffe74d
fffff22a
00000b29
ffffd90f
ffffe21f
ffffcdff
ffffea0b
00002959
fffffcce
fffffe68
000036ea
00000935
00000506
ffffe58d
ffffff5c
fffffed8
000002b2
fffff94a
ffffe4a7
0000093a
00000a8d
00000969
00000dee
00000342
00000746
00000b68
00001fc5
00001069
ffffff68
00000fb9
000048c4
00001186
000003ea
000001f3
fffffbe2
000008c0
00000225
fffff2c2
00000578
fffff10d
0000004a
00000366
fffffbe3
00000014
fffffdf8
ffffe581
ffffffcc
000004dd
fffffb21
ffffffaf
00001117
000007f3
00001af7
0000321e
00000111
ffffff28
00000062
fffffa49
fffff416
00000b52
fffff674
00000395
00000c3e
fffff0fa
000018b4
fffffe3c
fffff6fe
fffffd51
000002d3
ffffdf2a
fffff459
fffff7bb
ffffe960
0000003f
000007d3
00002e8f
00000c83
0000000f
0000004a
000010f1
ffffe6d2
fffff68b
ffffe319
000006bf
ffffe9a4
0000051d
00000247
ffffdfa3
00000328
0000009f
fffffbec
ffffea6d
000002aa
0000154f
00000034
0000021e
0000098a
0000173b
000004ab
00000288
00004a81
fffff986
fffffdb7
fffffc2e
fffffdc3
fffff176
fffffc07
fffff758
ffffc525
ffffe6f5
fffffe30
00000d2b
ffffed1f
fffffc4e
fffffb66
000000f9
fffffd4f
000021db
00000e97
0000211d
000001f5
00000625
000002cf
00000900
000006fc
000017bf
fffff603
fffff810
fffffc66
fffffdd4
fffff925
ffffff19
fffffa72
fffffc23
00000d3d
ffffdcee
00000021
fffffe97
000007b6
00000519
00000126
fffff6e9
ffffdcb0
0000181f
fffffdef
000001eb
fffffdc0
fffffd2b
0000179f
0000015f
000008b4
000039fe
00000c48
ffffffeb
fffffd5b
ffffdbec
fffffe34
000007b0
fffffbee
00001535
ffffe4bb
fffff1c8
fffff735
ffffff85
ffffdd0d
ffffef6e
000001ce
00000050
fffffb25
00002524
fffffcb9
000000c0
0000084c
ffffff6e
ffffb8e7
000005fc
000019d5
00001144
00000d83
00000ca8
00000f42
000006e0
00000213
fffff521
ffffff62
ffffd6df
fffff566
fffff60b
ffff9f92
fffffeb0
00000288
00000538
fffffbb9
fffffc17
ffffddb9
00000119
ffffcff7
000004bb
00000bd7
000011c6
00000e43
00006f82
fffff9ad
fffffd0e
00001203
fffff6e2
000007a0
000006e6
fffffd2a
fffffcff
00000562
ffffffe0
000010ef
000014ae
000013e2
fffffddf
000013c2
fffffeac
0000293c
fffffdb2
fffffea9
000006c2
fffff79b
fffff51a
fffffd69
fffff289
00000152
fffff6f1
fffff953
fffffd2f
000013a8
ffffec81
ffffc4e6
fffff94b
fffff78e
0000006c
0000058c
ffffff7e
ffffeea0
fffffebc
ffffefaf
00000294
ffffe2af
fffffd2c
00001159
000051a2
fffff642
000000cf
000005a5
fffff810
00001828
00000ccc
ffffec07
00000120
fffffe51
fffffcce
fffff384
ffffecf7
ffffff8d
00000770
fffffe4e
fffffd4e
ffffd715
fffff0b0
00000104
00000d60
00000922
00000d4b
000007bb
ffffeb13
ffffed56
fffffed7
ffffff23
fffff67b
fffff083
ffffe21d
000005cf
000003c1
fffff781
0000049f
00001174
00000584
fffff2e6
fffff095
00000803
00001800
0000084e
00000a3e
000010c6
000002e6
fffffeef
fffffe08
000005ce
ffffe543
fffff7b5
0000022e
fffff709
ffffeb11
000005b2
0000017e
fffff68a
fffff6c3
000003ff
ffffff9c
ffffed1b
fffff218
fffff56c
fffff281
0000120c
fffffed2
fffffe88
fffff7ec
00000016
000006b1
00001347
ffffffc4
fffffa3e
000024a9
00000de9
ffffee44
00001ae3
fffffbe6
00000406
ffffffb5
ffffe943
fffff8cc
ffffecaf
000005ac
fffff9f6
000000cd
000015a8
0000163a
000012ac
ffffff34
00001005
ffffe0b7
fffffed3
fffffabc
fffff7c2
000001d4
fffff8d3
fffffcc4
fffff86d
000053e0
00000394
000007f0
ffffff82
00001a6d
0000019e
000006ef
fffffb23
0000056f
fffffed1
000015a4
00000816
0000005b
00000bca
fffff82e
00000fd9
ffffddde
00000161
fffff877
fffff956
00000126
fffff048
ffffeb6e
ffffff9b
fffffb1e
fffff688
ffffe482
fffffd00
0000067e
0000017d
000004c7
000002a4
00002a0b
00000e10
00000a94
ffffff34
0000179a
000010e3
000005bd
ffffedf3
ffffff26
00001985
00007dff
000015d5
00000231
fffffdd1
0000035a
ffffebef
00000385
ffffdf17
ffffee9d
fffffe14
00001fea
000000e5
fffff518
ffffd0aa
ffffeb2e
fffff4fe
00000db1
fffff931
000001e1
0000023a
0000149e
000007ed
00000a8e
000001d3
fffffa7e
ffffe9bf
00000bcf
fffff99b
0000105c
00001542
00000b54
fffff229
00000159
fffffa6c
fffff706
fffffbf1
ffffff09
ffffcc0a
000002f8
ffffff06
00000d91
fffff1e4
00001be6
00000e08
fffffbdf
00000f49
000000f3
00001d31
0000041c
fffff313
00000bb5
0000748a
000005a2
fffff4e0
fffff7c7
00000b6e
fffff127
00000d70
fffffe8c
ffffd6bf
000007e3
00000f77
0000011e
fffffa9e
ffffb50a
000003c3
fffff6b8
fffffc34
fffffddf
fffffc7e
fffff92a
00000a02
0000075e
0000077c
ffffff60
000003d9
fffffd49
fffffefd
fffffd6e
00000106
fffffc6e
ffffe376
0000036b
00000c80
000014b0
00001361
fffff86e
00001a0e
00000b58
ffffee15
00000063
ffffffd6
0000154f
00001842
fffffef1
00000745
fffffd50
ffffee1b
ffffe8f7
fffff59a
ffffeb30
fffffd20
ffffff77
ffffe6b1
fffffff0
ffffdc2d
00000039
000009af
ffffecf9
ffffe639
0000005d
ffffd2d2
00000375
00000cc7
00000ff6
00001d9c
000000d8
000002dd
fffffc9f
ffffffe3
0000048b
fffff734
fffffee1
ffffee5d
00000068
000009d3
000006c7
00000e5f
fffffe9d
000024bc
000000c1
fffffd1a
ffffec7c
000013ee
fffff605
fffffe2a
00001c23
fffffb9c
fffff9fb
0000056b
ffffff74
0000051a
ffffffe3
ffffde25
fffff2c4
ffffd05a
ffffdd58
ffffef6f
0000090e
ffffd7d5
000005ed
0000170f
00000b44
fffffb39
ffffee22
00000659
000012f9
000001a9
00000232
00000fc4
00001cb6
fffffee2
ffffde06
000002b4
fffffe02
fffff7ec
fffff775
fffff3d0
ffffeeb5
00000bb1
00000225
00000038
fffff102
00000461
fffffd72
ffffebe4
fffffa2f
fffff7e9
00001fbd
000001ee
00000097
00000af5
fffff772
00003240
00000831
fffff0bd
0000060e
00000048
fffffff7
000009d4
ffffff56
00002033
0000043b
fffffde4
fffffbdb
fffffb56
0000021f
ffffffbb
00000e4c
ffffe15e
00000049
ffffff38
00001873
fffffd98
00000139
00000d5f
fffff761
fffffd18
fffff834
ffffe05b
ffffecca
fffffcc7
fffffe8b
fffff44c
ffffee8f
ffffffbc
0000040f
fffffb48
0000223f
00007f18
00000811
fffffc05
00000158
0000066e
00000f2b
00000b00
000005fb
000011af
fffff5f4
fffffeac
ffffffb8
fffff92a
000000d8
00000311
00000042
ffffe581
ffffffb9
fffffcb9
00000dd6
ffffbe22
fffffcea
00001c4f
fffff0d1
ffffde69
000005c2
fffffb4b
fffff979
00002aec
000024f3
00001705
00002538
00000112
00000acc
000003f9
00000045
00000aa6
000023d0
00001c0e
0000017e
00000a8f
ffffd86f
00001a29
000002b6
ffffda39
fffffd4e
ffffedc8
0000284e
ffffe81f
fffff37f
fffff14f
0000051d
fffff508
fffffecf
ffffddba
000011bb
fffffebd
000009b3
00000033
fffffc22
00001333
fffffb2f
fffff69e
ffffeb4a
fffff856
00000190
00000264
ffffff40
0000031a
ffffebd3
0000059f
00000170
ffffd9a2
ffffe839
fffff6d0
000001c0
ffffc4b6
000004b0
00000af3
fffff33c
ffffffda
ffffd1e7
fffff029
fffffb4b
0000040a
00000571
ffffee87
000006c8
00000138
00001763
00000814
ffffefd5
ffffff5f
fffff900
0000006b
000000db
fffff6cd
000001b3
fffffe14
00000512
fffff0f1
ffffc071
00000904
ffffe604
fffffcd5
fffff430
fffffca0
00000220
fffffa17
000004d2
000022d9
00001119
000001c6
ffffd916
000009fc
fffff681
fffffad3
fffff6dc
fffff882
000011e6
000004da
00000424
000000fa
fffffc96
00000080
00001fcd
fffff76b
000001cc
00001536
000039f5
fffffaab
fffffdfd
0000246b
ffffff94
00001c9f
ffffeb68
fffffdf7
ffffebe2
fffffd91
00000e93
ffffb16f
fffff03c
00001b3a
0000002a
0000069f
fffffd29
ffffeaac
00001512
ffffe3b1
00000284
ffffed5e
fffff2b6
000007c8
000001e1
000002b1
fffff502
00000e83
000002ba
00000fec
ffffd482
fffff1d9
0000281d
fffff38b
00000165
000003db
fffffed9
fffffd6f
ffffe1a8
ffffeb68
fffffc10
ffffee0e
fffff383
fffffc7e
00000b3b
fffffd07
00000854
000018cf
ffffe12c
fffff9ad
fffff145
ffffef6d
fffff3df
fffff141
00000eec
fffff038
000009ec
ffffde78
00001e7d
00000b3a
000037c7
000001cb
fffff13f
00000a1e
00001066
000007f1
000011c8
00001827
00002bdb
00001187
fffffa1f
000007c5
00000175
000004f4
fffff663
fffff897
ffffee49
ffffb8bd
fffff883
fffffc7d
ffffdb86
fffffdd0
00000496
ffffe3cb
fffffd53
ffffdb9e
00003e59
fffff540
000007bc
00001370
00000002
00000b18
000011cc
0000107a
ffffff42
00000900
000006c0
0000026e
0000155f
fffff0fa
000003b3
00000257
00000793
fffffbf0
fffffae8
0000142a
fffff2f7
fffff293
fffff9cb
00000741
000013e3
000002e9
00000051
000014df
00000d2c
0000045a
fffffb1c
ffffeeed
ffffe974
ffffe756
fffffc78
00000657
fffffd2c
00000260
00000063
0000030a
fffffebf
00000e4b
0000018a
00000b3f
000003c1
0000001c
0000526a
00000c35
00000111
00000859
00000689
00000011
ffffffe2
000001d3
ffffcfbe
00001e96
ffffefa4
ffffeef0
fffffe38
fffff27c
fffffa02
ffffe24a
fffffdc5
ffffde6e
fffffe53
ffffe934
ffffff33
000007f2
fffffba5
00001714
00000126
00000411
000015a0
00000576
0000075e
000003ec
ffffff96
00001566
00000f69
0000135b
fffffc3f
00000bf5
ffffc304
00000c8a
fffffe76
fffff2dd
ffffd5f4
ffffefc0
00001638
ffffe5a1
