1001df62
0000001d
0097ff96
fecaff79
ff240089
019effae
ffd600a8
009afff1
ff350069
01df0113
ffc0ff1d
ff9cff4b
ff270121
fefdff88
fe940008
fe6dfd67
00d6ff68
0047ff73
00b40006
ffcaff0a
ffa6ff00
ff8f0071
00d6fffb
ffb90112
ff1d003f
feffff8b
018afdd4
ff4800b9
0093001b
fff800eb
ffd7010c
fdc0007e
ff3aff2e
0022ff1d
fe04016f
0122ff4a
011f007f
004b00d0
0099ff2d
ff410131
fffe00ac
ffb00018
0023009a
005cffb6
007e0028
ff330188
002600bb
0090ffde
00eb0083
003eff97
ffed00d1
ffeafe0e
00bcff5c
000effec
0115fff9
fed1ffc9
015dff74
008fff31
00b0ffa6
01fcff5f
ff5aff60
006bfebc
ffe2ffbc
ff94002c
01d5ff35
ff5100d9
000dffa0
ff4e0082
ffe3ffba
0074ff79
ff18ffdc
003c0012
ff7e0084
0110fdfb
00e1ffb0
0007ff32
00bb0065
ff080066
01410020
feb7ffca
ffd6015d
fef5feb8
00abffe1
0004ffcc
001f005c
fe9b0118
007afec8
004e003e
fe860096
000a014e
ffbafd84
ff78001e
ff5ffea7
fe6700bb
00f9003c
ffe20062
ffc6005d
01a800c9
fff0ffc5
ff3c0164
010400de
00c1fe69
0023ff80
ff6bffac
ff4b0042
ffccffde
005f0022
ffa400b0
006402ff
012efec8
013800dc
00610000
ffca0011
ff8a00e9
000101a0
fe61ffc4
005700b3
fe6afff8
012c000e
015aff10
0033ffd8
fe25ff8d
ff06006e
ffc3ff38
01f20037
ff6cfea4
010c01a4
ff1a016f
010effe4
ffe501a0
fedf006a
00180094
ffc5ffcd
00b20061
ff50ff22
ff620143
fe750015
025afe15
00c20088
012f00af
008d020e
fe8e01d6
0030005c
ff85ff94
01baff32
0075fffe
ff8ffdfb
0143007d
01440046
ff44ff74
004affa1
00f90038
0084ff25
ff09ff0f
01460158
007001ca
ffed0090
00c3ff39
00400041
fe900033
00aa00ff
008501ad
0265fe62
0029025f
001e01cf
016c004c
ff81ffbb
fefcfeab
0151ff5e
fff6ff90
020cfec9
fee9ff3e
fe81ff26
febbff8b
005eff3b
0154ff7e
012bfee5
00a8fe76
ffa4ff67
ff3a0062
fff8ff08
00befee5
ff5700f2
014effd9
fec0feec
00d0ffd6
ff970091
ffea000a
0043fffc
ff9afedc
ff4000aa
feeaff8a
002cff60
ff72ff63
fff0ff2b
01b70295
001f017a
0083ff1f
014dfecf
ffa000e9
ff77ffb8
0002ffd8
ff43ffc9
ff69fefd
0038fe16
00a7007a
ff9bff9a
017c00e0
ffe9ff8d
0056fea1
00c0007c
011f003a
ff1effc9
019b0119
0211ffcf
ff04ffba
015700cf
008dffac
ff16ffdb
fdc50163
fee20112
0207011d
00baff47
ff4bfefa
ff8bfd83
fef000cb
fdb50149
0021ff47
00f0fefb
00b30153
0087001e
fedd014b
ffc0016e
01a6008e
008ffebb
0197fe5f
006200f3
00340108
004c00b3
ffc5ff4f
ff960189
ffbf0024
0054ff7c
ffceff87
ffd2fdbb
ffbcfecb
fed80030
00c7ff50
fe9e01a8
004effdf
006d0052
02420000
015d010d
fe8bffed
fe1fff63
fedbffda
01bdffe8
0076ff61
ff110049
ffb6ff4e
fe6e000a
ff28ff79
fedf024f
006d000d
fe08ffe4
002b018f
ff43ffa4
ffe3ffb7
ff3c009c
0147ff39
ffdb009c
fdb1fece
ffbaff6b
0022ff8e
fe48fe70
ff90009e
fdad0117
ff47016a
007c0031
00b400b4
ffe9ff99
01490060
ffc70087
0041005e
005aff83
ff98014f
019fffe4
00500108
00d8ff37
0029003b
01a50103
004700fc
01330132
00e3ffd7
0012ff7e
fecc000f
ffd5ff3a
ff390006
ff1a0041
0075fec1
ffad02a1
ffa60183
002fffd1
004f005e
0061ff58
01d0fe88
ffb7ff51
0119ffea
011101e7
ffe20027
feab019e
ff8900a4
ffcdff0f
fed9ffaf
fdfd0044
ff8a0095
ff29015a
ffba0064
ff4fffc0
00f2fe10
0021fe26
ff24ff29
016a0045
008dfe63
003d0126
00650077
00e302eb
ff7a011f
fef8ff5f
ff53fe6b
012001a4
fecb0050
0278ff72
fdf400e3
0027feb8
019afff9
fd4efeac
ff0c00a7
0091ff87
01a7ff03
fdae012c
00e80125
ffca00be
fee6fffb
000e01bd
ffffffbf
003dfeff
00e8ffaa
ff7600f5
ff84fdc8
ff01fdb7
00ba002a
ff29ff50
ff8cfefe
ffc00041
009e0011
0119ff04
00daff23
0116000d
01c6011b
0095ffca
ff96fefc
fea9ff2f
ffa1ffa0
ff8e0088
00a4014e
feb402fc
ffbc0104
fe77ffe6
fe9bffe3
00df0290
ffce01a6
00250019
ff930117
fec2fe47
011a0020
ffd20059
ff3800ae
ff16ff79
00a7ff55
ff21007d
fcd1ffe8
ff60ff8c
ff80ffe2
00e0001a
008800c6
ff2c009c
fff2fec7
feae000b
fee70002
0009ff25
00effec2
fefbfef2
ff6d01a9
ffe5fef6
002f02d5
ff940147
fe4fff0a
0212ff88
ffabffd0
006c011d
00c30028
febcff81
fec300f6
ffbe013b
ff82005b
0078fe01
ffb5009c
ff52015f
0032ffdd
020c007a
ff480191
002efed1
008f00aa
01110059
feafff6e
fe930024
00d800ef
ff21002b
fe4bffaf
fffcfecd
000f00ba
ff39ff36
0088ffca
fe44006e
ffdeff06
0056ffe3
fe9c00d3
ffbafeaf
fffefefb
00e900ed
ff0efec4
ffbaff20
0088ff33
012f0181
ffcb005a
ff3dff83
00640215
ff72018c
fe2a01d1
feec00da
ffbd003e
ff88000b
ffd900aa
ff81ff6e
026dfe03
02eb009b
ff5600e3
00670023
fe350116
0068fffe
010900e6
ff67ff1b
fea4ff7b
ff8effcb
fdf4fcfc
013bfee8
0124ff0d
0143ff2b
fe6b0001
017700ef
fe7d020d
ff75feda
007e0190
00bcff41
0023ff84
00c900c3
ffc8ff1b
0179ffcd
0057003f
ff68febe
ff160013
00f101c3
fe400228
00d8fe9a
ffcc0076
000eff01
01e30086
ffb900d5
fdf3008f
01c3ff77
ff1dff05
ff5f020a
00f6ffc3
00afff65
0106007c
00a90152
001bff49
010e001c
00a8ffd9
febafde6
ff34ffdb
0084ffe9
00ad0097
ffca00a6
ff73ff4d
00bb019a
ff950114
00da0107
00ca0047
001701ca
ff15ff69
0145ffa6
ffd7feb7
00cb00bd
ff57012e
ff090167
ffbcfe93
ffb500ff
019900e7
00d0002a
ffdfff81
fffdffef
0031ffd3
ff570183
fe9a0043
00730086
fed8001c
00be00ba
014b001a
ff47005b
01590097
00480105
ff56ff81
00b3006d
ff49ffca
feefff3e
01200032
0028fe3a
ffe50156
fe61ff29
ff4affac
ff8dfe96
006cfe2d
fe710059
fefb0042
fde2ff95
feb2010c
ff9e001a
ffc1002b
0016ff3c
01acff98
ff3b013f
ff0a0045
fff6ff0a
fe7bfe60
009fffeb
02a7017a
ffa9010e
ffb900bc
ff2f002b
01280056
fff3013e
00c90063
ff47ffd5
fe6dfffc
ff19005d
0059fed8
0124ff4a
fe5d00b6
0076fff8
01ab0192
fff3fec0
ffdc00f8
ff39ff51
0106fe94
ff65ffce
ff9b0036
0143013a
fe610179
ff90010a
014400e9
feba01b5
fe00ffc8
004aff24
01b1ffe8
ffcb0068
fe8e0022
01c9ff91
00250153
002a0063
fec8ff93
005200e5
ff38ffcf
ffd3ff6d
fed80058
001effe4
009f00f6
ffd2fe90
ff950116
ffb3fef8
ffe4ffdd
004dffaf
018300dc
ffe900f7
feb600ef
ff8cff53
fee50015
0071fe61
0011ff7d
feb0fed4
fe20001f
ffaafffc
0050ff6c
018500bc
00bf0037
0219ff9d
008e0022
0009ff5c
ff64ff4f
ffef0059
ffa900ed
0026ffe7
012e0076
0014feb2
00beff71
01b1fef5
ff48ff32
0014ffaa
0073fe6f
004900f1
00abfe95
00cdffae
01cf006b
002cfea9
febdfffe
febbff45
00b2ffe8
feb8ff28
0010ffd8
ff2dfea2
013f003e
feb90057
fe95ffa0
015f005b
0158fe56
fe1cff42
ff8dffd0
fe61fe7d
fe300056
00360248
0039ffe6
ffba00dc
00dcff52
fec0fe37
fe0202ab
ffc301c7
0040ffad
000dfe1a
021601d1
00d0ff0b
ffac0103
ff0301da
0017fff4
0060ff6d
fdbefebb
0059fffa
015f00c1
fe63012f
010b006d
00e700c3
fe970082
feee008b
fecb005e
01ce019b
007bffc8
0024ff55
00a3fe3c
000fffd7
fea001cc
ff81007f
01410091
01d100c9
ffd80366
fee2ff63
fe6000d2
00d0fe12
fef3ffe2
ffea00a1
ff00ffff
019b0096
003b007a
0053ff19
00b5000a
fefe0029
fed60074
ff2aff61
fe480021
ffde0099
ffa7ff83
0108014f
00f30003
00cd000a
00ca0010
0108ffce
00570065
0078ff60
004effbc
00a00015
02530000
00fc00f8
0035009a
00dd006b
ffab0027
fe8cff7a
fea8fe8a
ff4efea2
005c00a4
fede0052
00a10217
0082ff6f
fea900eb
ffcd011a
013f0122
011dffec
ffdd0134
01360071
fedcfdb0
00080160
ff090135
02660066
0123ff91
007b0013
ff31fe66
fe510073
00ebff94
fe1bff88
ffc501b4
ffd3fedb
00fe00ad
008affa0
feaefdc8
00d900b6
0103011a
00be011c
ff2c0033
fecffff4
fef2feec
fe99ff99
ffea0001
013efef1
005300dc
00c70018
ffa80031
01beffe7
ffa1ff10
ff69ff34
feeb0043
ffc80065
fe7f004e
fff5ffe7
003400e2
ffdd002a
005aff96
0012fd30
012b0098
0018fef4
00b2fe15
02a6006f
0087fff9
ff4901f0
011a00b7
0085ff92
006f00c7
0068fecf
007c009d
0022fef9
007cff5d
010bffab
feb700da
023f0111
ff73ff3b
01c90088
019c0194
008300f2
ffe9003d
004c007f
00020010
001b0047
002ffe38
ffbd0131
0235ffca
ffdffffd
007f001a
ff5000a8
ff5e00cd
feb500e6
ffd40041
fffbffff
ff93ffb3
011a0180
ffbaffc4
ff6bff47
001c0124
014dfea6
fefaff59
ff79fffd
fecb0103
001a007a
ff5bff38
00390022
0128015a
ffecfef3
020000bc
00abffbf
ff5c00eb
0140ff32
fff00064
01d400ad
fff9ffe8
ffac0087
ff0efd78
ff5d005c
00f3feeb
fec00231
ff9cfeb9
0057ff99
fed000c6
fff2ff96
fd8dff89
01ca00a5
00680074
ffe00009
ff1100f7
ffa20119
000bff40
fe36014b
fff3fe06
013ffff7
00c9ffb0
fffd000d
002c000d
ffc2006d
ff8c0162
00b3ff6a
0097ffea
0013009d
0068017f
fe58008e
00c9feb1
01a7ff22
00e500d0
0021feec
0040ff91
ff39ff59
00dbffcf
ffa4ffb0
0124ff5a
ffa1ffb5
00b3ff33
ff78ff7d
fec1002b
0062ff55
ffb3ff0c
fe49ff09
ff3b000c
0082fee2
ff79001b
ffaa006b
ffbcffba
009d0058
ff7eff95
ffb50194
02a2fe82
010efe6a
00a80028
fffeffbf
ff8cffed
01b7ff8a
0046ffed
feceffe0
001e00d9
fef6fea4
001a0192
0084ffff
00dc0072
0063ff2e
0016ffcc
ffcaff3f
ff19ffd7
ff930148
001d00e1
00950030
feb200b3
ffb200f2
ffd7ff0e
fef40141
0077fff0
ff15013c
017d00ce
ff14feda
febffecc
fe920040
ffbe0035
00650115
fec60056
0145fecb
00b300e3
00acff23
ff93ffb4
ffbdffc3
fff1ff8d
fdf1fd9e
ffd2fec2
002301ab
ff940270
ff9cffd1
ff8effee
003100fd
00bd0075
00f0ff62
ffbeff34
fdb7ff1f
ff1100fd
ff59ffc1
ffb8ff32
fdd9fea7
feac0042
0138004f
006b00ba
00f200b4
007a00c3
fea4ffcf
ff7c00c0
ffee008a
ffd701e8
ffa2ff5b
003e00bb
ff3f0060
0107fecf
fe34ff84
ff11ffb0
ff5dffec
ff980122
0123ff1f
fffc0093
00d2ffa0
0087ff75
0001ff79
ffe9004d
ff55ffff
0037ffcb
00460244
00e50162
009effd3
0045027c
0052ff46
0056007c
ff37000e
ff9a0108
01b6fe77
ff4800e0
ff44ff80
ff5a0119
fefcff81
007afe2f
ff3200e1
ffa3ffdd
ff31ff03
fee20046
01a3ff80
00070148
fc920057
004b0289
ffad0072
006d00f2
ff8b0033
028a0134
fe98004d
004ffe63
012bff6f
ff79009a
ff2f01ea
0069fef8
00140073
01e0ff26
ff97ffc9
fff7ffcd
00d6fecc
fe940057
ffadfe6d
ff84ffcf
fed801f7
00b3ffdd
ffc7ff5e
fff400f2
0016ff84
005c00b0
0111ffec
0032febf
ffb400ae
ff920000
013bffb3
00f3ffb0
ffe5ffa2
01aa0106
ffbcffe9
013b0148
00b80013
022500da
0007004d
010e003e
017afe5d
00e60001
00f2ffd6
00d0ff27
ffaa0110
ff5201aa
00870091
0022ff15
fecd00c6
007dffba
007e00fe
015700cd
fff3ff60
ff44feae
fe52ffcd
ff140131
ff15fe1c
ff41ff4f
ff53fef5
01efffe0
0048fffa
ff08feb5
ffcefef4
fe73000d
ffdcfffe
0028ffe3
000d0064
ffb4ffab
00120049
002f0017
ffb60029
0036ffd9
00490020
ffdffffd
fff0fff7
ffb4fff9
ffab0054
006dffc4
0010ffdd
fff3ffa4
004b005d
ffecff9b
0075ffe5
fff8fff0
0051ffb0
0045ffa3
ffc10087
0082002e
003eff97
00230053
0027004f
ffde0014
0022001a
00010051
ffcb0057
ffc7fff0
ffd00019
ffcc003b
000d0044
003b0001
ffbb003c
0000ff94
0002fffe
0018004a
00320041
0024ffcb
fff30026
000e001d
001cffce
0068ffe1
00380051
0059ffcb
00430001
ffd7ffd3
000cffa8
ffc1ff77
00460016
ffccff81
ffed0005
000c001d
ffe6ff4f
ffd10044
00330025
0087001d
003e0072
ffdbffca
fff30027
0030001a
ff9cffe1
0031003e
00120051
0031ff94
ffc0ff64
002dfffc
ffecfffd
003d0026
0038ffd7
00200016
00000035
ff9afff3
0094000c
ffebffc0
fffd006b
001fffeb
fff20009
ff8dffc2
001fffd0
001fffa0
000e005f
006e0029
ffb20003
ffa8004e
fff0ffaa
fffaffcf
00220013
00120009
fffd000c
000bffd2
ffbe001a
ffcc0048
ffe20007
ff9bffdb
ffb1001d
0031002b
ffed003b
00080060
ffb8ffcf
ffcbff92
ffbd00aa
ffd1007e
004e0017
0023000b
006fffed
0003ffb7
ffcc007a
0030007c
002effe9
ffabffee
ff9c000d
00190029
004c0044
0012ffc9
ffd1ffa9
ffbcffa9
001f000c
ffdf003d
ffb9ffef
0051ffc3
ff9a0098
001cfffb
fffeffcd
fffe0037
ffd1ffdc
00040020
ff64000e
0049ffed
ffdc000a
00070073
0052006c
ffdcffef
0007003b
0009ffc5
00270003
ffd1ff9c
ffacff8d
ffac002a
00160037
0031fffc
ffb0ff94
fff1ffd0
ffa40018
ffe5001e
0012ffe4
ffe1fffc
fffcffdc
0041ffd7
00370004
00410029
0017ffec
ff9e0011
ffd9ffe2
0014ffc8
fffc008b
0032ffe2
ffb0fffb
ffdaffee
000effce
ffd00021
0017ffb6
ffe9001c
0035ff9c
ffd1ffc1
ffd1002e
fff6ffbc
fff4ffe0
0006008d
ffcdffef
ffc5ffe4
005d006e
ffcd006e
ffb5004f
ffae0078
ffeafff5
fff5fff8
ffbbffe3
ffeffff3
ffeeffce
fff10051
0046fff6
ffca001c
ffa6ffd2
ffdfff8e
fff6002a
00350031
002bff9e
fffeffb9
ffd10074
0035ffa4
ffefffc0
00320009
002cffd5
0014ffcd
ffe50042
00560009
00070008
001600bf
002c000c
002affe1
ffa5ffb7
003bfff1
fffdff79
0006ffaa
ffea0047
0002ffda
008f0051
ffdfffd2
fffb0016
0092ff77
000d0010
00210070
0039ffc5
ffce0048
ffccfffc
fff5ffd4
ffe4ffb5
ffaaffd7
ffe0ffeb
ffd8ffd0
0075003a
ff9e0055
005d001c
0028ff92
0048ffe7
ffdeffd7
ffa8004e
002affb5
001dffac
008e0002
002affd6
00130078
fffafffb
ffbdfffa
0023fff1
ffc8002e
fffaffd7
004e0097
ffc5ffae
008d0016
ff87005e
ffda0019
ffe5ff9f
ffbc004d
ffa00025
0000ffd5
00040025
0028ffdb
005cfff2
ffc5ffc7
00260046
002d0058
ff81000a
ffe8ffd4
ffe10021
fffb0040
0037ff8c
ffea0015
001e0039
fffeffe9
004700a2
ffe1ffbb
ffff0055
0015fff9
0015ffd5
00160039
ffbf0052
0020fff6
002d0013
003dffdb
fffbffe2
001f001c
ffb3fff1
ffd9ffe5
0069ffe2
ffeaffbd
fffaffde
009effd2
fffe0014
ffc7ffeb
ffd9fffa
fff6ffae
ff860056
ffd4ffe2
fff60011
ffe3ffc2
ffeefff4
005affc8
ffd90066
000fffb6
fff4ff99
ffa2ffe2
0055009a
fff3ffec
0036000a
ffeeffdc
ffc10034
0002ffd0
ffbbfff3
0020ffc0
0068ffd5
ffbf000e
ffb80046
ffcf000c
000e0001
ffd4001c
ff70001b
ffed001a
0008fff6
000bffc5
0001ff7a
0002fffd
0025ffc0
0069ffed
ff820039
fff90028
0009002b
fff8fff0
ffff001c
008b0039
0005ffdb
ffa9ffbb
0074ff9a
005afff9
0062000b
000cffe8
ffcd0048
ffcd002a
0090ffb4
ffd8007a
ff320043
001cff9f
0032ffaa
ff8cffb6
ffceffad
ffe6ff96
ffd2ffe7
ffe2ffec
0054ffd2
0013005c
ffdf002e
003a0042
0021ff99
0010ffd6
0056ffe5
00270056
000a0071
ffc8ffab
0053ffda
00450019
00580045
0061005a
005f0010
ff86fff0
ffa6ffdb
0033ffdf
00150005
004a0004
ffc5ffaf
ffc5003b
ffc4000f
0024ffac
00270011
0025003e
0007ffff
ffd1ff5b
ffcf000a
ffde0006
0039ffe5
ffaf00b0
ff9f0035
004dff9c
ffc20025
ffb4003f
001cffd9
000affab
0011ff9f
0075ff84
0040004b
0015001b
0044ffa7
00030007
ffcd004e
000f001f
ffd90003
ffbf0063
fffaff8b
0038ffed
0013ffeb
00740004
003affdb
0016ffe5
fffffff6
ffe3009f
00140025
ffeafff9
ffdc0006
002affad
fffb0027
003d002c
0045ffd3
0008002f
0002fffe
ffd80046
002e0028
ffccffdb
000c0001
ff8affd4
ffec0072
006cfffd
00500002
ffc80013
ffebffcf
ffbeffbe
00070024
0040ffce
0014003e
ff9f0040
002c001d
ffe90026
00440021
ffe2ffe5
0031ff91
0027fff4
0029002e
0013ffaf
002d001f
000a0057
ffdf0068
ffd90017
ffde001d
00260002
003effca
ff9e004c
ffc8ffd0
000bfffc
0012ffd4
ff9c000d
0037003f
ff62ffc0
004fffee
ffd9ffe4
fff0000e
0053ffd6
ff8fffbb
0053002e
0048fffa
001b001c
004effa3
ffcb0005
ffe20001
ffc00067
0012ffd1
0067ffa7
ff930000
00070046
ffbaffdc
ffc10061
00430016
ffac005f
f8a60722
00830017
0013fff0
ffd6ffa5
ffebffae
0016ff66
ffdfffa4
00200019
001dffe1
ffc8ffb8
0037002b
0018ffbc
ffddffc1
005c0024
0090000b
00500013
002b004d
0001ffd3
0037ffa4
0001ffaf
ffaa0066
fffaffcf
ffa60032
0031003d
ffc80019
fff00078
0042ffbb
0016ffe9
ff87001d
ffdf002f
ffda002e
004eff88
000bfff3
003c004d
fff2ffe3
00110002
ffeafff1
ffe2ffda
ff3eff90
0023ffe9
001fffd0
004c00bf
004f0031
000effff
fff2ffe1
0016002a
ffa8ffbf
000efff4
ffaf0049
0025001c
003e0019
ff8a0057
00630022
004bffcc
ffdcffd8
ffd40005
00580008
0017004c
fff3002c
fff8ffcd
ffa5000c
0021ffe4
00100019
003a0037
fff10042
fffa0004
003dffd8
001e0048
ff980013
ffa7ffb0
0019002a
ffef0059
ff7e0010
0025ffe6
00460015
ffb80032
fffe0002
005cffda
ffcb000e
005e0007
004e0056
fff8fff8
ffda003a
00270004
002bffd0
ff7e0004
0019ffe8
001b0042
ffe9006c
0015ffeb
ffebffd1
ffb9ffab
001effc1
0044ffeb
ffcf000f
00130000
00180034
0018ffbe
fff30095
ffddfff1
fffeffbd
ffe1fff5
ffef004f
00910018
004b0066
fffbffda
003effd2
ffc50023
002f002d
ffa5ffa0
ff7afffd
ffe1001a
0001ffdb
fff90001
ffe6006a
0019004e
ffe9ffe8
00400024
0000ffd7
ff760044
005fffc9
ffed002c
ffd10032
0001fff8
00220025
0038002a
001a0016
ffb2ffc2
fff90022
ffe4ffdc
fff20022
00210041
ff9affe5
ffac0014
003bffe8
0020ffa4
0012ffd6
ffdaffb2
ff8b003b
ff5c002c
006b003d
00250041
ff90fff2
ffc90019
fffc0003
007b0014
0041ffe4
00160066
ffdb0040
ffe90041
0022ffda
000c0006
00090023
0001ffea
002afff6
00640016
ffbd0047
ffe20049
ffceff74
ffa8ffd0
001f004c
0056ffbf
ffc8ffed
ffd8ffc0
0015ffee
ff88ffde
0023fff8
fff4ff81
00050051
ffc3ffeb
fffcffe9
0055ffc0
fffdffe9
fff9000d
002effc5
00a50035
fff6ff9c
00a50035
0045ffec
00430035
ffe0ffd2
ffd50008
0031001b
ffb4ffbd
0004ff8c
ffc0fff9
ffeb0024
00990025
ffecffdd
0014000e
006d0026
ffe7ffc6
ffd40021
000bffc5
ffd3000a
ffcb0016
0019ffb7
ffaaffdd
001affc1
0047ffe4
ffea0012
fffd0006
003affc7
ffc8ffe6
ffb8ffc2
ffef000e
005affe0
ffc3003b
ffcaff9f
fff8fffe
0040ff7c
00460012
00140014
ffbc0058
ffb4fff5
ffe7fffa
ffc60039
ffa1ffba
ffacffd6
0056ffc2
ffd1ff70
ff8a0017
006affd5
0086ffb2
0008001d
0065002d
ffbbffef
002effbf
0043001a
0014ffee
0015ff86
ff9c0036
002b004f
00160008
00000023
ffc6ffac
0018ffdd
ffb3005f
0003ffbe
ffdfffe0
ffd4ffa6
0075ffd4
ffe8ff9f
ffd9004c
ffb0004e
001cffe2
000a005f
00190020
ff87ffe8
000affd0
0020ff79
0051fffe
002efff4
ff8b004e
0027003d
0036ff8d
ffc0001e
00330018
ffbbff8d
001c0003
001f002d
000d002a
00480025
003d0025
000e001a
fff50021
ffd7004a
0021fffb
ffa7ffd8
ffeafffb
00a5ff71
fffffff6
ffa90036
0017ffaf
00400010
0052ffab
003b0008
00a60002
fff0ffbd
004e0048
0030ffb9
ffe9ffe1
ff6fffec
fffefffa
ffeaffb2
ffe80017
0030ffe3
0034ffc2
ff9cffe4
ffbaffeb
00400048
0027ff85
0034ffea
ffc7ffda
0034fff1
ffd8004f
ff9d0030
00690016
ffd70028
ffcd004a
ffe4ff7a
004a002f
ff66ffb9
0016fff2
fff7ff9a
ffee0085
fff7ffa9
0021ffd4
0071ffee
00690015
ff8c002f
00290005
fff9fffd
ffde0041
fffd0027
00010001
00070014
ffc60033
0024fffe
0040ffea
ffedfff6
ffc0ffc1
0039ffdd
0049ff9b
001dfffa
ffffffac
fff8ffe8
0010ffd3
0019ffc3
ffdb0006
ff99ffdc
ffae0028
ffcfff76
ffbc002c
00310003
ff91fff0
003effaf
001dffef
ffe1ff87
ffe20058
ffe50062
002affec
008a0034
0028000e
ff7c0027
0027fff1
fff7006d
ffd1fffa
000effd1
000fff38
fffaff75
ff8b0026
fffc0022
ffeaff87
ff9d001e
00080048
0014fff6
ffad0043
0022ff8d
001cffd9
0012ffd7
002fff8f
00190044
00560015
ffcfffcb
fff7002d
00160058
ffcb002b
00040015
ffc9fff7
ffe7007a
00750056
ffdb001d
ffc2ffe9
ffc90018
002e0033
ffdfffb2
ffc4ffde
0067ffe1
0007ffd1
0027ffda
008effe0
ffc40053
001cffdb
0059ffbb
ffaf003d
00790023
ffffffea
fffc005a
008a0011
00d5fff6
0045ffed
0004002e
ff780022
0007ffe1
ff9e0069
ffffffda
ffe4ff63
0020ffe9
ff9a002b
fff80027
0071ffc6
0026ffdd
0053003a
ffd90038
fff9ffd8
ffc2004b
0070002b
fff7004a
0037005c
ffed003f
0054ffc9
0014ffe8
0000000b
006afffa
000bffcc
004e000b
002affdd
0031002c
ff89002f
0018ffb5
fff2ffc3
ffe2003a
fffd0007
00160008
ffe30013
ffb90030
000c0002
001bffcf
ffc60054
ffe1ffa7
001dff7c
0017fff7
00770010
fffdffd4
ffc30014
ffbe0021
000e0027
0026ffc0
0033ff99
000dffe9
0029fff2
ffd10005
0053000f
001bffdc
002b001e
000ffff1
ffda000b
ffd10055
001effe6
0037fff3
0032fff8
ffd00018
00250081
0000ffc2
ffd9ff8e
0040004b
fff20035
001affd7
ff9affed
ffab001d
002f002c
0039ffcd
003c0031
002affbe
fff7005b
ffdcffa5
00520023
005d0010
001bfff5
ffe3fff0
0026001a
006cffea
0006ffc9
fff6ffd3
002f0024
ff830038
ffa4006a
00740047
ff81ffeb
ffa4ffcf
fff8001b
002dffdf
fff2ffc9
0012ff98
00420065
003cffdd
ffb0007d
0013000b
002cffb8
ffc70054
ffd6003c
0036ffba
00070011
fffb001f
00210065
003affbe
ffdcffd2
005c0014
ffa30014
000a00ab
ffb4ff7f
ffcb0057
ffc5005e
ffc6ffde
003ffff5
00120002
001eff8f
ffe7001e
002c002e
0004ffd3
fff5ff94
ffaf000a
0002ffc6
fffcffc2
003fffe8
ffb6ffcd
002effbe
fffcffdb
fff70034
ffdb0083
0007ffd3
ffd30001
ffb4ffda
005b0019
0042ffff
ffb9ffda
ffe80028
fff0ffeb
ffee002b
002bffdc
fffaff88
0013002f
00000004
ffefffd0
001f0027
ffd3ffb4
000c0024
0019ffef
0027fff9
0055ffd7
0048ffd6
ffcfffd3
ffd20059
ffc10005
fffcffed
fff1000b
0032ffca
ffee0029
ffc30033
003fffe2
0018000a
ff79003c
0031ffe1
ffd6ffab
003e001b
0011fff7
0024ffba
ffc9001d
002e005b
000002f6
fffff613
fffff93d
00001a49
00000247
00000081
fffff795
fffff004
fffffd49
0000069b
fffffd61
fffff574
fffff42f
00002260
00000eab
ffffff5d
fffffa13
00000636
000007f7
00000015
fffffed3
fffff46c
00000448
0000098c
0000189d
fffff1b8
00000061
000004be
00000aae
fffff565
ffffecdb
ffffff6b
00003d04
fffffb85
fffff157
0000008a
000001c5
00000eab
fffffdfc
fffffea1
fffffe3a
00000174
0000028d
ffffdf52
fffff8d3
0000010d
00000bb6
ffffffca
fffffb2d
fffffd56
00000b22
00000042
fffffb53
ffffed80
0000093e
000009b7
00000091
ffffdd54
fffff82e
00000fc4
0000007b
000001ba
ffffe2ce
fffffc98
00000044
fffff858
000000fb
000003c7
00000b77
ffffff35
fffffa83
00001082
000001a9
0000056d
fffffec8
fffff73d
fffff11c
000006b6
0000085f
ffffdfc4
fffffd8e
00000083
000002a0
ffffe542
ffffedf2
ffffff89
000013ec
fffffdda
fffff362
fffffac3
00000639
000018c6
00000541
00000010
ffffff75
00001ebb
00000043
ffffe732
fffff49b
00001d4a
000000d8
fffffffd
fffff71a
ffffffb3
00000308
000009af
fffff583
ffffe426
ffffea6f
00000289
00000032
fffffbe2
ffffebb7
00000ed0
000005af
ffffebda
fffff3b7
fffff304
0000010f
0000170b
00000994
fffffc02
fffffb57
0000191c
000029e1
0000027d
fffff9ca
00000976
fffff79b
fffffb8f
000000bd
000007f1
00000b98
ffffecbf
fffff345
00005635
000005b4
000003f7
ffffd630
fffff127
fffffefd
ffffff7f
fffffd5b
ffffff15
000014ab
00001159
00000048
fffff871
fffffdd0
0000085e
00000d83
fffff3e3
ffffd690
fffff59f
00000400
00000a5c
ffffff21
ffffe78a
0000024e
0000261f
fffffb19
ffffbb98
000004a6
000016c2
000004c2
fffff01a
ffffed65
000000f9
00003148
00000d22
ffffe408
fffff06e
fffffd3b
0000196f
00000e1b
ffffde92
0000005a
00000830
0000021b
ffffee4c
fffff17a
000005a4
00001a2b
fffffd6d
0000023b
ffffff87
000000d0
00000e61
000009a6
fffff560
fffffcf4
00000754
fffff93e
ffffe4f3
000015a5
fffffe63
000004a4
fffff3bc
00000153
00000040
00000a56
fffff773
ffffd779
00000211
000004fe
00001e1c
fffffc93
fffff14e
0000072c
0000053a
fffff52d
ffffe811
fffffc84
00000a1f
00000b69
fffffc1e
fffff2c0
00001222
0000198c
fffff3cf
fffff98b
fffff014
000029de
00000fe2
ffffcd1f
fffffd1b
00000e7c
00000f6a
ffffffbc
ffffdecb
fffff990
00002047
00000c1e
fffffacf
fffff5b1
fffffeaf
0000032b
000000d6
fffff0e3
ffffffae
00000122
000001de
ffffe373
ffffef3d
fffff663
000009eb
00001c92
fffffe90
fffffa7f
fffffac7
000021c4
000001f6
0000032e
fffff5d0
00000a9f
0000059a
00000776
fffffc95
fffff3e7
000003e5
0000404a
ffffff9a
ffffd515
fffffcd5
000001a2
000000c4
fffffb6e
ffffe70b
fffffd05
000019cd
0000036b
ffffff15
ffffd587
000003bf
00002ae2
fffff463
0000001b
fffff822
000002fd
000007d8
fffffeac
fffffe83
fffffead
00000e26
00001870
00000189
fffff19a
000000eb
0000282d
fffff944
ffffe704
000001f3
ffffffba
000008c9
fffff8c8
fffffa3d
fffff630
00000d7e
0000204a
ffffe476
ffffff93
0000017b
000006ca
fffffe5c
fffff859
0000034b
000033fe
ffffff7a
ffffe6c5
fffff8aa
00000347
00000e93
000025c8
fffffaa2
ffffed5f
000000c2
00000651
00000301
ffffdd6a
fffffb8b
fffffa6f
ffffe1c9
fffffd93
00000749
00004681
fffff853
fffff2c7
00000e5e
00002242
00000909
ffffd12b
ffffddaf
fffffc32
000027d5
00000e59
ffffef12
ffffff43
000027c7
000003fb
ffffe929
fffff9ca
00000219
00001be1
00000022
ffffff6d
fffffb6d
00000927
00003681
00002c65
fffffc00
fffff53b
00000968
0000004f
fffffbb0
fffff00b
00000f8e
00000989
0000076d
fffffdc5
ffffff33
fffffcf1
00000189
fffffe21
ffffe9dc
ffffa394
00000958
000012f8
fffff11f
ffffc844
00001747
00000070
fffff34a
ffffd027
fffffd9b
0000014b
00000548
000001ac
fffff92f
fffffebf
00006902
000006e2
ffffff36
fffffd2d
000003ce
fffff832
fffff70a
0000095e
0000089c
00000835
ffffe68f
fffffa24
00002262
00000c60
fffff9ea
ffffee2e
00000767
00000e4b
fffffe86
fffffcff
fffffc18
00000c15
00001881
fffffd54
fffffe28
ffffdd03
000001f6
000008f0
ffffffba
ffffd350
fffff88d
00000d97
00000245
fffffbd7
ffffe6b4
00000361
00001418
fffffd2a
ffffdf6f
00000303
00000431
00000db3
ffffff55
ffffdefb
00000696
000001ad
000014a0
ffffeca9
fffffb69
fffffe4a
00001149
00000291
fffff3e2
fffff6ae
0000024d
fffffefa
ffffced8
ffffe54b
000016c4
00001097
ffffffdb
000001d8
fffff871
000003f6
00005c6a
00002184
fffff876
000001ce
000030ee
fffffd8b
fffffd8b
00000aa0
ffffff55
fffffdd3
ffff7f8c
00000f92
000015f0
00000d4e
ffffe86a
ffffee7c
00002726
0000147c
00001668
fffff5a6
fffffe21
00000bb2
0000045b
ffffe8b8
fffffe68
fffffac1
0000074c
00000331
ffffa623
ffffeed3
00000266
000008e5
fffff224
fffff7fe
ffffda99
00001b8c
00000a6d
ffffdce3
fffffb99
00000758
0000086a
00000206
fffffa9c
fffffff1
00000515
0000317c
00000159
fffffd75
000001d8
000003b6
00000193
ffffee1c
fffff5ef
00000477
00000622
ffffebd0
fffff33d
fffff50d
00000ef2
00000a53
ffffed9c
ffffe840
000000a7
0000099d
00000a3f
fffffb4d
fffffdab
ffffffb1
00000059
00000cb2
ffffee85
fffffba9
00000b32
0000054e
fffffdbd
fffff91d
00000158
00000777
0000065e
00000143
fffffc3f
fffff941
000012b0
00001bb7
fffff225
ffffeaf1
000005ce
000009e4
ffffdbd0
ffffdb94
fffffb4a
00002ba3
000009d1
000000a4
fffffdfc
fffffe8c
0000266b
000014af
fffffa96
fffff367
000013c1
0000048c
ffffc228
fffff97b
00000316
00000927
00000bc8
fffff434
fffffb35
fffff970
00001941
0000015e
fffff215
ffffed39
0000010b
00000285
fffff987
ffffebb0
00000294
00000b31
ffffface
fffffd78
fffffd2b
0000195e
00002ba8
00001071
ffffe313
ffffe5d1
0000238e
00000721
0000030c
fffffc88
0000006b
fffff1f1
ffffea0a
ffffff53
00000dc1
000001be
fffffd80
fffffd71
00000b11
ffffff60
00000754
ffffe6a7
fffff506
000001e7
ffffff30
000001a4
ffffe459
fffffe46
00001d33
fffffa6f
fffff4f8
ffffe067
000002c6
00001c2e
fffff191
ffffff2d
fffffd81
000019e4
0000068c
00001036
fffffd78
fffffc64
00000722
00000087
fffff3c2
ffffff59
00000f86
00001058
0000012e
ffffd84a
000000dd
ffffff5f
000013af
fffffc64
ffffea35
fffffb3f
0000279d
00000fa0
fffff1f0
fffff7cb
00000565
00000ca2
fffffff7
ffffe353
ffffffbd
00000f91
00000740
fffff51b
ffffd68d
0000075f
000001aa
00003025
fffff14f
ffffd434
ffffffc7
fffff7df
fffff948
00002c8c
00004e37
fffffaf9
fffffe5a
fffffda1
000053c8
00000c7d
fffffbba
ffffd1e0
00000033
000002d3
00002a2a
000000d1
ffffee8d
00001b4c
000008ff
fffffd10
fffff0e3
fffff8ad
00000c5c
000026a2
fffffdb8
fffffeef
fffffb45
0000002f
fffffabb
fffffda5
ffffee97
00000f58
000080d1
fffff684
ffffdaf5
00001277
00000b6e
00000349
fffff558
fffff066
0000024e
000003bf
00000046
fffff3c6
fffff73a
ffffff83
00001ade
fffffe16
fffffb2d
fffffc70
00000a10
00000050
fffffaf1
fffff5b2
00000277
0000077e
fffffec0
fffff86a
ffffe3f7
00001233
000002cb
00000018
0000004b
fffff004
00002d8c
ffffe87f
00000012
0000078e
0000009e
0000015a
ffffe5c7
000002d1
00001967
000001f5
fffff108
fffff90a
00004548
000011bd
00000936
ffffca7a
fffffd35
000002d4
00000871
ffffe039
fffffc4e
00000887
00001c41
fffffa50
fffff000
0000007c
00001fb2
00000cbf
fffff26b
ffffec3a
fffff9e5
00000e0c
00000a90
ffffea5a
ffffffd5
00001b5d
00000266
fffffed4
fffffd6c
0000023e
00000af1
0000041e
fffffe82
fffffdf5
00000614
fffffff6
00000cf2
fffffec4
fffffc39
00004b5a
00000cac
fffff5c8
ffffdf86
ffffe51d
000003a2
00000e44
ffffe9ea
fffff71a
000000ef
000014bb
00000145
fffffb4b
fffff831
000008ad
00001a71
00000c0b
fffff902
fffff39c
00004370
0000057f
00000032
fffffc1c
0000001b
00000115
00001e1c
fffff8a3
ffffcda3
0000009b
00000648
000002a7
fffff4f6
fffff23d
000000e7
ffffffdd
fffffd4f
ffffe113
0000007c
000009ec
000000d9
fffffaee
ffffebb9
00000012
000013b6
000000e5
fffff4c8
0000004d
00001927
0000095b
ffffda21
fffff9b5
00000923
00000ff7
00000033
ffffe570
00000000
fffffeb9
00004587
ffffff84
ffffec61
ffffb9a1
000002e6
0000038f
fffff9c2
fffffd55
00001a03
00002605
fffffea3
ffffffcf
fffff0ed
00000b15
000003ce
0000232e
ffffde51
fffffb40
000009dc
00000024
0000001e
fffffc06
0000040c
fffffac7
fffffbbe
ffffff96
00002016
00001159
ffffeb6c
ffffe72e
00000d38
000009f4
0000015e
fffff021
fffffd55
0000026c
00001957
fffffdbd
fffff455
000002ac
000012c6
fffffd45
fffff416
ffffd060
0000026d
000013f8
fffffe53
fffffa78
fffffd6a
000005e3
00000259
00000324
ffff9a43
fffff354
000005e5
ffffffd3
fffffdd1
fffff7dc
000000ee
0000140d
fffffd8f
ffffd80b
00000726
00000458
00000867
fffffa37
ffffffde
fffffcaa
00000375
00000693
fffffa44
fffffb6b
00001610
000003f0
fffff678
ffffe17a
000000ec
00001804
fffffe4f
fffff76a
ffffe433
00000667
00000004
00000aba
fffff88a
ffffec58
000008f1
fffff372
ffffffb8
00000094
fffffebf
00000470
fffff181
fffffb61
000045f1
00000493
fffffe39
fffff981
0000010d
00000826
0000003e
ffffc315
fffff07c
000004bf
0000062c
ffffba6a
fffff69f
fffffefe
000006ef
000009e7
fffff63b
ffffe5da
00000159
000003d4
fffff648
fffffede
fffffb20
0000048d
00001728
ffffe7d2
fffff699
00000385
00000a89
00000a21
fffffc9c
fffffc3d
000005a2
fffffef3
000000e4
fffffa28
0000008a
00000e3b
000028a7
000001a8
ffffc0d4
0000019a
00000474
fffffcc7
fffff2bb
ffffd00c
000008a1
000003fc
fffff488
fffff994
fffff7c8
00000b03
ffffffa4
00000433
fffff623
00000367
0000128d
ffff871a
000014b7
000000fd
ffffff1a
fffffb0f
ffffb762
00000b47
00001734
0000045b
fffff73d
ffffeeec
000011ac
0000011b
000004b2
fffffb80
ffffff82
00001a9b
00000079
ffffda8c
00000155
00002280
0000070e
fffffbdb
fffff592
ffffff66
000008b8
00000a89
fffff55e
fffff8e0
fffffe0a
00001071
000003e6
fffffd66
fffff6c2
000000f1
00000902
fffffe31
ffffca85
000000c6
00000ce8
00001f44
fffff8d7
fffff7ff
00000a64
00000d15
00001fd3
fffffc9a
fffff828
000015d2
000000a7
fffff587
fffff44b
fffffd0a
0000178b
fffffd76
ffffe641
ffffd5e4
fffffef7
00000fe1
fffffdf1
fffffea3
ffffed35
000001f2
00001914
fffffcee
fffff267
0000052e
00000cdc
fffffe37
fffffb6f
fffffd92
00002ecd
00000c03
ffffff1e
ffffefcd
fffffeb9
00000871
000048d8
fffff9fb
fffff9fc
00000380
000009a7
fffff34c
fffffd1a
fffffca1
00000923
0000032b
fffff559
ffffc562
fffffebb
0000022f
00000420
fffffb68
ffffd18c
000001c8
00000748
fffff12d
ffffef45
fffffd89
000006c0
000007f7
fffff57d
00000005
00000054
000007ae
ffffff17
fffffd30
fffff159
ffffff15
000002b9
00000278
fffffce7
fffffe2c
000026fa
0000015d
ffffffda
fffff516
000004aa
000013d6
fffffca2
fffff6ee
ffffe08b
00000585
00000d5d
000000f5
000000fd
ffffe927
00000b98
ffffff1b
fffffcff
00000093
fffffd01
fffff72a
ffffff30
000001b5
0000352a
00000589
fffffa65
fffffa81
0000042c
000010cc
000007de
fffff32d
ffffeef8
00000644
0000004f
0000004b
fffff4e1
fffff8f1
000002e5
fffffc5e
ffffebfd
ffffc3a0
000001fe
00001620
ffffed4f
fffff96b
ffffffb5
000002d8
000017b2
ffffff14
ffffec74
00000ae7
0000187a
000001f2
fffff9cf
0000018b
00000059
00000166
000000a1
ffff9f7b
00000241
00000dc3
00000092
ffffff6b
fffff732
00000ab7
000018e6
fffffd21
ffffe7b5
fffff8ac
000016c5
ffffffea
ffffde2c
fffff7a2
fffffe48
00002b4c
ffffff5b
fffff0ad
ffffe3bc
000001c7
00001980
fffff1a1
000001a6
ffffff61
fffff8c6
ffffee56
fffff0d1
000014b2
00003315
fffffd01
ffffed2e
ffffff18
0000349f
00000096
fffffd7c
ffffd2de
ffffffc9
00002cf2
fffff8a9
ffffe877
000005ef
ffffff14
00000b14
fffff477
ffffefd3
fffffacb
00002a5b
00000236
fffff395
fffffec4
00000291
00000ea7
00000180
ffff9d1b
00000584
0000212f
00000199
ffffffd1
ffffdfc1
00000449
0000019f
000017dc
fffff5d5
ffffea04
00000d21
0000076b
00000013
ffffe516
fffff4d1
000008ca
0000032b
fffff42c
fffff8a0
0000042f
000011db
fffff7c7
fffff904
fffff932
ffffffbe
000000f0
fffff2e6
fffff55d
fffffc88
ffffffeb
00000655
ffffffd4
00006a57
00000d8e
fffff2da
ffffdf32
ffffff68
00000246
0000001a
fffffc4d
fffff050
00001056
00000953
00000274
ffffe17e
fffffce4
00000f1d
000005c3
fffff3db
00000086
00002225
000024ed
fffffea3
ffffea71
00000073
fffffe42
0000574e
fffffb13
ffffce6d
fffff8c8
00000a0e
00003942
fffff61c
ffffce8d
000003ae
000010bb
fffff14c
fffffd24
fffff5dc
000019c4
00000cd0
fffffaa1
ffffc93c
0000011f
00000e63
00000584
fffffcbf
ffffeaf1
000000e2
00000778
ffffff29
ffffc9e1
00000624
00000fba
0000061f
ffffdf76
ffffffe4
fffffc12
00003fa4
00000e58
ffffe7d0
ffffd66a
000002d3
00001b36
000000f8
fffff662
fffffde8
000012f6
000008ab
ffffffca
fffffd78
fffff8ae
00001c3b
00000b12
ffffff7d
fffff979
00000a0c
fffffea6
0000333c
fffffacc
fffffc45
0000264d
00000448
ffffdc7a
ffffea04
0000005b
00000bbc
ffffff4e
ffffeead
fffff908
00000155
0000024a
000002f5
fffffb9a
fffff458
ffffff3a
000000dc
fffff2bf
fffff45a
0000056e
000009d6
000002e8
fffff2e9
fffff688
00000404
00000b34
00000372
ffffbb97
fffff9cb
00000032
00000388
0000005e
ffffbe85
000002f1
00000dd3
fffffd6b
ffffffb8
ffffd19a
000004e3
0000075c
fffff978
ffffeb05
fffff99f
00001733
000001fc
00000336
ffffc772
ffffeafd
000012bf
ffffe9c8
00000809
000010d3
fffffe84
ffffd014
ffffee14
000007c4
00001d86
000010c3
fffff264
ffffcaa9
000022c5
0000187b
000004ba
ffff981c
ffffff2a
00000776
00000899
ffffc5ee
fffff6da
00000628
000009e3
00000130
ffffff71
fffff860
000003d2
00000d45
ffffd62c
ffffc7f0
fffffa78
00000cd6
00000748
ffffff36
ffffff75
000014fe
000009ea
fffffe45
ffffd3fe
fffffd06
00000c06
00001a80
000000cd
fffffc3a
00000b2d
00004e79
00000e95
ffffebdc
fffff299
00002e48
000017f7
fffffff0
fffff7bd
ffffec2c
00000c7d
0000019b
fffff407
fffffbc9
000002f8
00000b4b
fffff758
ffffff63
00000047
00000355
000006c8
fffff643
00000da6
0000089e
fffffb23
fffff697
fffffb37
00001496
00000b6e
00000591
ffffaa5e
000006c7
000022f8
000033b8
ffffff6a
fffff665
000001e1
00000f81
ffffeff6
fffff687
000001a9
00001d09
00000356
fffff27f
ffffffeb
000000ca
00002906
00000237
fffffb8a
fffff3e1
0000052a
00001a08
fffffce5
fffff935
0000043a
00001241
fffffeb4
fffffaab
fffffcc4
00001b65
000007bf
fffffe08
ffffe8bd
fffff3e2
00000811
000012dd
0000026e
fffff3da
fffffdba
00002073
0000009e
fffff647
00000238
00000d03
00004bcc
fffffba7
fffffe0a
ffffff81
000004f3
00000342
ffffb37e
ffffa253
fffff8a0
0000018a
000013d7
0000005a
000015ea
fffff9df
ffffeee6
fffffa7d
00003480
00001f74
fffff800
fffff6a9
ffffea35
00001505
00002f42
00000a13
ffffe8bc
fffff5ff
0000014d
0000061c
fffff81f
ffffef18
0000014f
000017ea
fffffdcc
ffffdf4c
00000469
0000081e
000004f2
fffff9cf
ffffde2f
fffff92c
00002a21
00001762
fffff1c8
ffffe34e
00000a46
0000063a
fffff6fc
ffffe5b8
fffffcec
00000a30
000000da
fffffe63
fffff925
ffffffe1
00000ac3
0000046f
fffffc6c
ffffea89
00000792
00000c71
fffff9e6
ffffe4fd
00000841
00000c9a
0000075b
fffff733
fffff252
fffff368
00000de5
0000041d
ffffdeef
fffff864
000002a0
ffffffc9
00000036
ffffe0de
fffff3cd
0000059a
00000bfe
00000260
ffffec25
ffffffe9
00001712
000007ad
fffffcee
fffff9b3
0000008b
000010f9
00000c84
ffffe026
fffff656
00001b01
0000043e
ffffe4a2
ffffe842
fffff895
00000872
000006b1
ffffe021
fffffba8
000000bf
0000059a
000003b9
fffff0cd
fffffac8
00000261
00003271
fffffdf0
ffffac10
0000075c
0000040d
00000744
fffff4d9
fffffd7f
00000840
000005e7
00000d89
fffff731
fffff99c
000004f9
000027eb
00000008
ffffc3d4
00000893
00000c0f
fffffbcc
ffffdd3b
fffffb8c
0000021e
00001c7f
ffffdea1
fffff2bd
fffff529
00002e3b
00001270
000001bd
ffffd56a
000001d9
00001961
ffffddf6
000003a7
0000031c
00000005
fffffb87
fffffa5e
000002ab
00000df0
0000006b
fffff448
ffffef5e
00000a81
00001112
ffffff43
fffffc2d
fffffd68
00000964
fffffe42
fffff70f
00000212
000002ef
00000271
ffffe85d
ffffd892
fffffce9
00000079
0000145d
fffffea7
ffffd683
fffffcf0
00000394
00000400
ffffff3f
fffffbf7
00000034
00000741
0000031b
fffff54e
fffffa49
00000bcc
fffffee7
fffff20b
fffff7e8
00000aa2
0000068c
0000154d
ffffef06
fffff7a2
00001946
00000248
ffffe8a2
ffffff77
fffff8d2
00001192
0000052d
ffffe8e2
ffffe0a4
00000f28
00002ab7
fffffe39
ffffe730
ffffe85c
00002dc0
000000a8
fffff992
00000db2
0000105d
ffffa0a6
ffffe057
000000ed
000027d5
00000bfb
00000244
fffff50a
000013d7
00000088
0000071e
ffffd6b4
fffffe2d
00000f4b
00001e3a
fffff6d2
fffff10f
00001018
000014e0
00000637
ffffd2c2
ffffff5f
fffffe08
00001db8
ffffffc6
ffffc938
fffff90e
00000589
000025c2
ffffda13
fffff12a
00000cb6
00002f88
fffff84c
fffffab9
fffff7e5
00001541
0000026a
fffffe9c
fffff974
fffffd6c
00000ffc
00000cc6
0000083f
fffffd25
0000015d
0000186b
fffffd37
fffff88a
00000098
000003c1
00000329
fffffa53
ffffff2e
fffffad5
00003afa
00001056
fffffed4
fffff464
ffffffd1
00001b48
00000f40
0000052d
0000063a
fffffedc
ffffc669
fffff94b
00000a37
00000cbd
ffffeeb2
fffff903
fffff9a7
00000c0a
000024a1
0000010f
ffffef60
ffffea2b
00000cf2
00000135
ffffddf8
00000519
00000cad
000032dd
fffffb7a
ffffe9bc
000005e6
00000210
00003a51
fffff803
fffff0ef
fffff68c
00000850
000008d5
ffffeb1e
fffffa74
fffffffc
00000e57
fffff983
fffffa31
0000006c
00001e3d
0000006a
000001d0
fffff18b
0000016a
0000173b
0000003a
fffffa68
0000002b
00000224
00004a87
ffffef34
fffff71b
00001f38
000042a5
0000009b
ffffdb94
fffffa15
000002ee
00000f26
fffffbc3
fffffbb3
fffff879
000005cf
00000680
fffff22d
ffffbc9b
fffffe76
00002bae
000009b3
fffffedc
fffffeb7
00000064
00000010
ffffff82
ffffebb3
fffff797
000024b1
00000010
00000273
fffffa6e
fffffc7b
00001511
0000004f
00000006
00000041
00000316
00000081
fffffc54
fffff0cf
ffffe551
00000178
00000452
fffff66a
fffffd79
fffff845
fffffff9
00001b59
fffff5ed
ffffde60
000001ad
00000792
000008d7
ffffff61
ffffed38
fffffff5
000008ab
0000061f
fffffb3c
fffffd44
000017c2
00000e0b
ffffff42
ffffeda8
00000254
00003eaa
ffffefe2
fffffdcc
ffffffc6
000011df
00000c7b
fffffbfc
ffffd32c
fffff402
000010bc
0000035a
ffffffec
fffffe8a
00000299
0000153c
fffff925
00000311
00000593
fffff345
ffffdb1b
fffff335
00002085
00000926
000009f0
fffffcd1
fffffc1f
00000c2a
00000340
fffff650
fffffc55
fffffd66
00000533
fffffbba
fffff41f
00000501
000018b5
00000360
fffff1e8
fffffc6d
fffffc80
00000074
00000271
fffff8e1
ffffe03d
ffffe27b
0000239b
00000031
fffffee1
fffffe98
000020fd
000000b8
fffffd7d
fffffa74
000006b8
00001c38
ffffff4a
fffff5b4
fffff701
fffffff5
00000582
00000712
ffffef6c
fffffb61
00000242
00000bcb
fffff73a
fffff9f5
00000184
00000202
000003f6
ffffdf1c
fffff54e
00000408
0000155a
ffffffb9
fffff221
fffff76a
00000ec3
000007b1
fffffcfc
00000256
fffffe9c
fffffe47
ffff7c77
00000241
00001ff8
fffffd83
00000009
fffffd5a
000006d5
00000b80
00000e09
fffff73a
ffffd1c8
000012c6
0000021e
fffffa92
ffffdc4b
00001008
00000b56
00000498
fffff6c2
fffffe5d
fffffaef
00000de8
00000054
ffffddb5
fffffa74
00000419
00000815
fffff023
ffffe429
00000440
000003e8
fffff6ac
ffffefe2
ffffff43
00000462
0000032a
ffffff6f
fffffe2e
ffffffc2
000000e1
0000392f
fffffa0d
fffffc26
00000b69
00000b80
fffffe36
fffffa10
0000065b
0000209b
00000d22
fffff892
ffffef3b
fffffefc
00001c8b
00000844
fffffd95
fffff138
ffffff4e
000018af
fffffe67
0000262c
00004418
000001be
fffff1b2
fffffda2
00004115
00000cc1
ffffedf7
fffff6c4
fffffe3d
000031fb
000006ce
ffffff07
ffffc49e
0000005b
00000031
ffffff6b
ffffe5ad
000002e5
00000330
000038d7
fffffe7c
fffff781
000004df
fffffefd
000004bf
fffff53e
ffffefbc
fffffd17
00000248
00000640
fffff3ab
00000060
00002ca1
00000001
ffffe21c
fffffb17
000009a4
0000019e
fffffde6
ffffdb14
fffff966
0000045f
00000ccf
0000084d
ffffea89
ffffff55
000008e2
0000033a
fffffcde
fffff8e9
00001671
00000532
000002e5
ffffe15c
fffff745
0000183e
000004ac
fffff7a8
ffffd6c0
ffffff95
000013e2
00000727
ffffef8f
