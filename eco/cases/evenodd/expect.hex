00011070
0000001e
0059ffe4
fee90022
0136ff5c
02320127
ffc80090
fed2ffc1
00c7008e
ff82ff50
00deffef
fe55ff99
0019fec9
ff020067
ff2d0109
00580069
ffdaffc3
fdf6fe5e
00a301f5
fdcffe8f
0029fe0b
002c00df
fdb9fee8
0091ffea
ffe0ff94
ff6b0033
ff850112
0115015e
01a9ffeb
ffb30025
ff4fff37
fed4011c
0149fe4a
fe7f0095
feddffa4
feeb007c
009e011e
ffd0fede
00faffa8
00eb0025
0167000a
fe550093
000a0066
ff8eff0a
00d800f8
ff03011a
ff260141
0092fef7
013b012f
00effff0
ff13018e
ff68ffac
00fbffa8
0116fef4
ffb1ff41
001a001f
01aa0116
ff3600f1
0066ff8c
ffcf0068
02feffb0
00caff7c
fee5017e
fffdfee1
0068ff02
0016ff38
ff8b008f
014a01c4
ff3600ed
005cff75
009c005f
0015fe91
fef600a7
ff860048
0139ff81
fe31005b
ffddfe9e
013000b2
0245ff44
ffbbfe7b
ffb6005a
0132fff2
0014ff66
fedaffda
ffdcff90
ff600006
ff9100bf
fff8ff1d
006cff17
febc0029
ff63ff6f
00160057
ffc700a1
01d201d4
0005fff3
0040ffef
fec6ffc1
019bffd8
005e00b0
fe59ffc7
fee30073
00afff75
ffa900a2
fe96fed7
00810132
00240019
ff15007c
0019002d
fec10069
ff76ffc8
000b006c
005301d2
ffad00d1
fff20021
0139ffbe
ff31002b
ff2800d7
0009ff36
01ef0087
01ea00a2
ff49fe30
00a6ff44
0282fead
ffa6ff50
ff410196
0087ff34
ff6d0079
0107ff92
01dc00cf
ffb40122
018300ae
ffea0026
018fff16
00feff3f
012d0084
0005fff0
0069ff9f
ff76ffb9
ff4aff30
ff5e0047
ff650194
004eff28
ff9d0043
0087fe87
00ac0014
00b4ffb0
ffc500d6
ff81fe23
00a5fff3
0126ffb7
fefc02b3
ffef0032
ff1800f2
fe61ff31
ffe2fee2
0000ff8f
fdb7fff4
001d0170
009c0154
0041fee7
ff90ff4f
0044fe3a
00ad0020
0070fe20
009f015e
fe950018
009201a2
0054ffb0
ff8e002a
ff720197
ff2affec
ffa2fe7c
0068ffbd
00dd00c1
fff6018e
00b20157
002c002d
fde300b2
fff7ffd4
fe240226
ff9dff49
006cff92
0138fefe
ff890127
ff8dff86
ffe501f0
00bbff5f
fe0e01a6
fea40053
ffa7ff22
ff80feaf
002eff50
00b80039
ffdcfece
fffbff4b
ff8e0204
ff3bff20
ff4b0084
00b1ff40
ff8ffecc
ff2bff72
ffbc0009
fea7007a
0036ffa8
ffb801af
ff4b0062
017100ac
0160008d
00edff43
ff55ffcb
0082014e
ffd7ffb1
000d010b
fee6005c
0197ff18
00bd0075
002c00e3
005a0073
017000b6
ffb5003c
fef30064
ffc0ffb6
0058009a
ffe400a8
01cdffaa
018dfed4
fed700ec
01b0fede
ff0200c3
010dff49
010dffa8
ff9eff38
ff240036
ff23020a
005afe6e
0102ff53
00c901f9
008e01e7
002a001a
009d009b
002efd1f
00cf007f
fe79004a
ffc6ff71
fdf60004
ff70ff87
ff41ff42
ffceff16
01cf00c9
ff8e0045
00ef0055
ff85009e
febeffec
fedc000f
ff77ffb0
00a50120
fe79fedc
0067ffd0
00f40072
ffb9ff80
00c2ff9f
0099ffcf
ff600070
0095001e
ff240117
0048ff15
0121fee0
ff38ffa0
0134ffbb
0072ff37
0130ff95
00fd00a1
008d012c
ffe1fe5b
ff6cffc6
fe390127
ffd1fd41
0090feca
ff94ff6e
00cb00d8
002300ea
001bffdf
018c0032
0101014c
fe98019e
ff8eff82
ff950107
003afed4
009dff54
002100e3
000300cf
ffdfffec
019f0117
007dffc2
ff21ffd4
ff92fffa
01140142
006f01e8
fdf9fe12
0115ff3c
01d800e6
ff960059
01220095
00e000df
ffd2ff45
00c5ffc5
0008ff01
0075ff8e
00d600e7
0026fff3
fef90223
01e3ff50
0013fdd0
0004ff07
fed4fff3
fffaff08
00670229
008a0024
001600c6
006aff04
0203ffac
fecc01cd
ff4bff9e
00890099
ffa4007a
003f00bc
00c0ff1d
00b5fe8e
0097fe60
ff36ff43
fcf100de
0143fedf
0032ff67
ff2afe71
fe590150
00870154
ff79ffb8
fdd2018d
00d3034d
ff5dff28
009d0152
0166ff11
02b40033
005c01a9
0127ff57
003a02ab
0250017c
fff9ff89
fedffed6
009eff82
0066fef5
011dfd72
ffe70025
0030fefb
ffadfe66
01abffb9
01a8ff35
00af0028
fffaff10
fdf3000c
ff7a0064
fe070004
ff86015d
fe260084
fff4ff92
ff770161
0073ffdf
ffeb0022
0044012e
009f00a6
0186ff16
ffb400db
ff7e0189
00c901d7
005aff51
ffd3ff1d
0148025e
ffe90036
ffff008f
ff79008f
feb1ffe6
fe81fe95
fe1e0012
0120ffba
fecaffee
00b00040
ffdaffe6
ff88ff67
00c700e4
ff72fe22
ff81ff74
0177ff64
ffefffca
013dfe54
ffd5ffb3
01560019
fffcfefb
fe92ffaf
ff82fdb6
fff0ff94
fe5b0015
0131ff2f
fd21003c
ff11ffee
fed700a7
feae00d6
ff60fe76
001cfff0
ff03feed
011300ac
fe470128
0030fed9
ff91fe70
ffe60096
ffdfffe9
feb70185
ffa600e4
ffc80017
006bffba
0199feb2
ff3cff3d
02960074
01ba014d
00240077
0138fed3
ffb3ff29
005fff65
ff3d0127
ff3d00bb
00ff01d6
0260ff16
0001fda9
00590078
0059005c
00f0ff8b
012c0036
00b6ff89
00470017
02340064
fff0000f
fefc001d
fe98ff27
00fd005a
ff24012f
fd9c00bd
ff85ff1f
0085ff2e
ffbe00fe
002c007c
001eff74
004b0139
021efffc
ffdb00df
ffd6010c
fecf01f2
ff720055
01990003
ff1bfedf
01e40137
ff98ff54
00550232
023000c2
fffb00e3
005efe80
023b007d
011dff7b
fcc2ff4a
0014013d
ffb50017
ff640001
ffd30094
0181001c
ff8f0070
fe92ff8e
008300c0
ffc1fee3
018d016b
ff58ff9a
ffc3ffbd
001700de
fe800020
fe2bffb6
ffe6ff81
00c500da
00c2ffd4
002ffec4
011f003c
fe89ffdc
006d005d
ffe5ff6c
fea300fc
ffeaff99
01310045
ff810104
004e01bd
00d30031
fef8009e
0074fe96
feb7ffb5
fef9ff98
ffd5ff50
00a8ffd1
ff09ffdf
ff3fffe2
009bfede
fe6d005b
ffdc01ca
fec3ffa7
014f013a
006700f5
00b5ff82
001d0076
014efef9
fe46007d
fffeffa2
feaa00e9
ff8b005d
ffe7012c
fed3005e
00270109
ff82ffd2
ff3aff96
00a1ff93
01280060
ff49fe4a
ff57fffa
00560011
011ffe9a
ff8eff64
ff5e013d
01040150
01dbff05
ff56ff62
005afef8
00c4007e
fe3200a3
ff6d01f6
fe9eff8b
0006ff88
ff0000f0
002e002a
00a0ff5f
ffe8ff7d
001902dc
ff92ff8c
fdef024f
028fff8f
fe66ff69
fd66ffd1
00250078
ffd30127
00a400a8
0018ff98
ff250166
ffcffe80
007cff1b
00f30020
01000121
00b40040
00d2ffde
00510026
ffbe0006
ff3dfece
01b801b0
ffd500ba
ff72007d
ff0e01a4
ff5efff3
0089000b
00d5fe4c
fe9bffdf
004500f6
fecc0122
02160216
002a0162
fe83fe4a
00910015
feba01a4
010dffac
0233ffdf
00c500f4
00d3ffdc
ffa9004e
002900cb
00a8ff3d
fffaffed
fef101d2
ffc90042
0127fea2
ff2900b8
ff5eff95
ff2f01a1
00d8fffd
ffb7fe97
004800da
0014ff61
00c500af
ff84004f
ffeffee7
00ae0129
fe30002c
00d50011
010c0017
fec8fdf7
ff74ff79
feb8000d
ff6afef5
fec80126
ff610062
0111000b
00f4fffd
ffafffc8
006c0091
0192fe52
00d1fff7
00e8fe61
ff0dffc7
00da0046
ffed009f
fece0125
ffbdfe4a
0033ffc6
009a00c8
013dffdd
fd9fff80
ff1eff60
0060ff7b
ffdb00ec
00430083
ffd9ffbd
01e40085
ff9100a9
0088fee1
fe750099
0019fee0
fee90057
ffedff9f
012900a1
fdf1ffab
ff720059
ff1f0121
0039ff5c
fef6ff99
ff54ff00
0090fff3
012900ec
ff220052
01c2feae
00effeec
ff74fea7
00c00077
ff29ff74
ffc90097
010f0115
002c0200
003cffbe
ff3c0007
009d003c
ff72ff7e
0088ffbe
ff0d0124
0117020a
00950005
00e00013
ff12fe8f
ffb6ffb4
030bfed0
011e0001
0142ffcd
007600c0
feedfe16
017fff11
ff220074
fd74ff45
fe2f00c3
0018ffff
fee5ff9c
005ffd3d
0170ff05
019101b8
00ccfeed
ff55fff0
0020ff28
00b1ffd7
ffa7004f
00bc00c1
020600c8
ffe3ff8d
007cffba
015f00f5
ffc90134
00ec0166
ff81ff6c
008cfff9
006cfeca
01fcff76
ff02fe65
004bff2e
011f00c3
01e70021
ff1fffcd
ff52004b
ffba006c
01cbffa1
fe6f006e
002501ee
001a0115
004dffe7
ff2cff4b
ff26ffa3
ffbaff17
00fa0125
0258fefc
ff9b00a1
ffbaff23
ffa30131
fe72ff7a
ffebffe1
ffea002e
fef6fee4
fea5feea
00cd001c
ff3fffd7
003d018e
ff5000b8
fde200d9
fc3e017f
029e00ed
00d6ffda
0038fff7
fed1ffd5
ffdaff85
01a7fff2
fe72ff48
ffd2ffb3
01d70288
013eff9a
fe8c00c0
008efef4
02630124
01b8ff7e
0139fed7
ff330160
ff2bfe26
00f2ff64
0100fea7
ff98fe76
fff10177
fe7a0074
ff54ffd5
0064ff95
01b10004
ffe9ffec
01960072
fe9400d2
0030ff3d
005aff1d
0188fe54
ff7cffac
ff7f0054
01a40060
00c9ff8b
00b1ff8f
002e003b
00c900a8
016d005a
0178ffbc
00efffda
ff4d0001
ff00ff9f
ff840261
ff47ffe7
003dff53
00a20069
ff41002a
00bf00f8
fec7014c
00d1001a
014e0024
ff640157
00ac0124
ff210064
006aff5b
ff2dffa7
ff5eff15
fee9ff0e
0027ff04
007400b8
ff8100f8
00ec0052
01440000
00befed2
0240fec0
0037fdc3
000c0099
ff0100f4
fe92ffc1
0099ff6a
00020118
ffc1006d
013afea8
026ffdf8
ffd5feaf
ffc3ffda
009e00f8
ff2cffd6
00ec00e2
003dfeb0
020e00c7
ff44011c
fe80ff20
ffc5ff29
024afe1c
fe7d014f
00710036
ff930082
00e2fdc9
ff3d0152
ffc00026
ff7901bd
0013ffa3
ff0afef9
013fff52
ff92004b
0046002c
0070ffb3
feaaff6c
ffeb0189
00ac0180
0076004e
00e8ff51
fff5002d
ff1901b5
0063ff9c
ff72fe75
fed4ffab
02770139
fefe0228
00bc0166
0068ff1a
ff7202a1
ffebffc8
ff940153
fef2ff8c
013efe73
ffdf0000
0039006c
0046006d
0066fef4
0174ff8a
ff6efe78
00adff0c
ff410022
011eff75
ff39008f
0037ffb6
011affd8
fea9014b
01f1ffb9
ffae004b
02ebffb0
ff5dffa7
ff5fff95
fed800e1
fdfcffc6
015a012a
fec801a1
029dff50
ff7dff1b
ff14ffd1
0127ff27
ffe3ff3e
003eff86
00970191
004cff9d
00d700f4
ffa70037
fea5fe9c
ff12ff1a
fe4ffee6
013700ce
01eefee0
ff89fff0
ff1cff9e
0081ff4d
00e1005a
fe98000b
ff540074
00cafecc
00ef0137
00cbfed6
0270feac
0038ff93
003400db
0107ff76
ffedfeb2
ff3cffba
01c101d0
fffffea6
01ce0116
ff4e002f
0243ff64
0138ffe0
ff65002d
ff8000c8
00b6ffae
feb4ff92
00830034
ff78fedb
feacff74
ffe0007d
0083ff94
fe570035
00d60004
fff7013c
fe8500a0
006c003c
ff6ffe7f
001100c0
00e800a0
fef4000e
002fff30
ffbfffcf
016700a1
ff82014f
ff3cfe8a
0031ffea
ffce01f3
ff3600ac
fe2d0127
0159fec4
fec5fff3
002ffff0
fef7fe46
01120184
ffa90080
fffc005a
006c00f0
ff9dff2b
0086feed
fff4ffd5
fed800c7
00e2fe4a
ffe9ff37
ffd5003c
0184feec
022bfee8
ffe6ffcb
01ec0127
ff9900f7
ff48fe45
01cdfef1
00e0ff9c
fea801f3
ff94ff1e
fe78003a
00e10136
fedbff5a
001f0038
ffea000a
ff6bffda
feaeff94
005effa1
00b901a1
ff9dffb7
012b0038
ff5dff36
fee4ff2a
ff99ff7e
01790195
fe61fee5
ff7efde9
fe98fe09
fe4d0005
000501ee
016dfed3
ffc00130
0023fe98
00b7004f
ff090039
015fff2f
008bfea7
ff76fe8b
00a30007
fe800098
0077010a
ffd30183
ffff0044
00a1017e
007602a9
ffd2ffd3
0172ff87
0155ff81
0185feae
fda8ff13
ffc3ff6e
fef90019
ffea0069
0140011e
0124ffa4
013c01b0
ffe2006c
ff90015a
ff19fff2
005f0032
ff95007b
ffd5ff09
fed9ff28
009900da
febdfef8
031cff97
0018ffe1
01aefdd5
ff53ffb9
0005002a
008cfdf7
0056febf
ffd5001b
0234ff56
fefcff03
fffc0070
ff150029
ff990059
005cffe4
016cffd2
fe0301f5
00a1000b
ffa20034
ffdaffd0
ffbbffe4
003d0092
0037004e
0007ff82
ffacffd1
ff9cffe0
ffae002d
ff7f0022
ffd3ffda
0046ffe0
ff6dff99
ffe9ffb2
006dffc6
0004006e
ff940059
ffbdffe4
ff69ffe9
0026ff9a
ffcaff96
ffda0009
0027001d
000c000b
ffdc003f
ffe2006c
0065ffe4
00c4fffe
00beffce
ff210032
ffe2ff23
00920075
ffceff64
ff9cffaf
00c5ffb8
008cff92
ffd2ff08
00210057
ffbbffd0
ffd70032
ff2b0043
00770008
0078ffeb
003d000e
ffe8ffa4
001eff81
004fffe0
006cffdf
ffad004f
0013ffe1
001fffcc
00300024
ffe3001d
001aff92
ffb6004c
ffdd006f
ffd0ff9e
0050ff86
ff98ff3e
00310059
0003ffe2
003efffd
0016008e
0050ffc4
ff8c0011
ff8e0014
ff89ffd5
ffd3ffc3
ffc6ffc7
000bffc4
ff59ffe3
002cffd2
007700e3
0041ffd0
fff10065
006dff8e
0038ffd5
ff9fffda
fff200ba
fff8ff1c
0058005e
0049ffe6
ffbdff6b
00040013
fff8ff80
001cffb4
0049ff90
005d0035
ffd0ffbf
003b000f
ffb0008c
ffcf0060
0030ffe2
ffbb006a
000aff0e
ff8c008c
0053fff0
0002ffd2
fff8ff85
0068ffb1
006cffdb
ff430014
002aff86
0021002a
ffe0ffeb
000dffbb
ffd3ffe6
001bffeb
ff7b0081
0023000d
0064ffaf
0019ff96
0015005c
ffaf0041
0035ffbf
ffc80067
ffc3001b
00100013
ffe1ff6e
0015ff94
0009ffec
003a002b
0013fff1
0049008f
ff5cff7f
ffb7ffbc
ffa70002
ffeafff7
ffe7000b
0048000e
00250052
004dffdf
004afff0
ffd1ff4b
00430094
ffbd0009
00210019
fff5ffd6
ff90ffcf
ffb1ffa4
00220042
001cffee
006c0051
00ba0018
ffb9ffa4
ffdfffc8
ffa1004e
ffa8fffe
ff9effd3
00d30008
ffee0005
0010ffcb
ffb6ffab
ffd6ffdc
00270005
ff9affbf
0071ff45
ff9e0018
ff910018
ff5dff90
ffdaff87
ffbb000e
002a0075
ff50ff90
00990013
ffc2ffed
0054000f
00b10022
00070040
ffe9ffee
00030046
ff86fff7
ffa3ffe1
ffc1ff8b
00170014
ff810037
004effaa
0057ffb1
0034ff96
008b004a
0032ff75
ffed001c
ff6dfffb
0041000a
ffb2ffe4
002a00c4
ffa90001
0065ff74
ffceffec
ffe0ffb1
0000ffea
ffa80015
0008fffe
ffe9fff6
0064ffeb
006d008b
ffc1ffea
000affd2
fffc0079
ffacff53
ff4affda
ffd1ff99
0084003b
00660018
ffc1ff93
00650017
00170035
ffd70088
ff4f0055
0021ff57
ff88ff9d
ffc3ffdb
ffc5ffa4
ffc3ffa8
ffe4001b
ff82fff6
ffd60087
00bfff6d
004efff7
0001ff97
ffd6004b
ff8cff28
ff70ffdc
00440029
0048ff4c
002cff92
006dffec
ff9aff57
00b9ff98
ff670087
ff94009e
ff9d0051
00460020
00620001
0007ffea
ffbe000a
002dffbd
fff5ff9a
ffbcff8e
ff3c009f
0012ffbd
ffefffdd
005affc3
ff60ffe0
000bffc9
fffeff80
ff9affd9
ffe7ffdf
006cffd5
0050ffe5
0028ff9d
002cffb2
ffd7ff96
fff1004d
002b0098
000bff9e
ff70fff4
fff6ffba
ffe40002
0051002f
001affd1
fff9ff69
ffe0002e
00230018
0010009e
002a0052
000cff8e
ffa6004b
ffc00025
ffc8ffe6
ff63ff53
fffcff93
0012ffc1
ffe00054
0009ffd5
0012ffff
ff4fff6b
fff00033
fff3ffb4
0005ffd1
005e0071
ffdb0011
007b006a
0032005f
ffd8ffd6
fff3ff6d
0006ff6a
004300b6
ff8f0045
fffe001c
006b0052
ffc70095
ffb5006d
0031004f
ffb7ff73
ffb200b0
ffe5001a
ff840042
0019ffae
002dffe8
00610003
fff10010
ffe0ffac
00130007
0012ffd8
ffe40035
ffccff78
fffffff2
00780022
ff98ff06
ffbb0016
00b5ffb7
0004ff5b
0002ffc7
00240028
ffbb0033
fff7ffa5
ff91fffd
003affd0
005fff5f
0010ffd2
ffaeff64
005a005a
ffcb0001
001fff91
005f0009
000c003d
00d3fff3
003a003d
fff20032
00840066
0034ffeb
ffd3ffe1
00e60030
0023ffbc
ffddff75
fff1ffe4
0051ffed
003dffb4
ff7c0033
ffd20006
ffeaff91
005a00a2
005cff94
ffbf0045
ff8affdd
00550001
ff6bff75
ff740008
ffae0000
ffc8ff78
ffed0054
000a000e
ffc3ff10
001d001e
005e0005
ffb90045
fff30009
ff0affaf
00130052
000000df
ff57ffde
ffccffad
00dbfff5
0043ffd5
001efff6
ffe5fffc
0033ffde
ffbf0053
000a0032
005c0011
ffe0ff4e
00860025
ff91ffab
002eff03
ffb90060
0016ffee
ff9cff64
004b0034
0015ff87
ffe3ffca
00220066
0058005e
0034009d
00280029
ff990028
0162ffba
0023005e
0041ff52
001a0066
00b0ffce
00ad0005
00620003
ffdeff9b
000cffc4
009fffec
001f0079
0092005c
0023000f
ff4d0070
ff6a0067
0030ff3a
006bff6d
fffaff60
00260018
ff71ffe7
007d0019
ff80fffd
ff9a0057
ffc9ffd9
ffa50029
0017004e
ff700009
007500e0
0014ffd4
00820041
00500052
0049ff99
007d0034
ffb0ff8c
004ffff8
00edffa9
fffdffc6
001c001c
00230016
fffdff8d
0083ffa2
ff86fff5
006dfff1
ff7aff11
00320092
004fffd7
0063ffe8
00750036
0028fffe
004c004a
ffff0102
0036ffdc
ffe60009
00ddff3a
ffccff6f
00540019
0013001d
00b2002d
ff41fff4
ffe5ffd8
00cf0019
ffd9fffe
ff2b0012
ffcfffbb
ffb7ff6b
00aa004e
ffecffa2
00f5ff90
0070ffe5
fffcffea
001bff9b
000c00ab
00ef0009
ffe9ff69
0060006d
fffd000f
ffd9ff73
002c0095
ffe50020
ff81ffce
009c0019
ffdd0036
00c0ffd1
0039000d
005600ad
ff85ff8c
ffe30065
00c80055
0039ff9c
ff57000f
fffd0034
004bff13
ffd2ffe1
ffb80013
fffdff3e
ffcfffbe
007a00ac
00050031
ffe8ffcb
00420014
00510017
ffb100bd
00a6fff5
ffe90016
ff88ff74
00c50103
0016ff8b
fff2ffad
00280048
ffa70047
0033ffed
ffd80048
001dfff9
00140005
0017ffb8
ff3a0058
008500aa
ffc7ffff
fff2002c
ffbb0009
0094001a
ffc4ffe7
0097003f
ff71ff69
0078fffd
ffed0027
ff99ffd3
ffe90045
00d7ffd5
0016fff6
003f0039
0024ffd7
00190019
ffb500a2
ff44ffd1
0072ff63
ff92fffb
000e0026
fff4ffcf
ffc70039
009cff78
ff8dffd7
ffc700dd
ff8fffd9
0017ffca
fffd002d
004d003b
ffb8fff2
ff85ffe3
ffdc007c
00400036
0008001c
0039ff8f
fff0008b
ffbfff94
ffe8ffe0
ff75ffa6
ffe6003b
ff7a0066
000fffdb
ffd8ffdd
ffbdfff3
ff280097
005400cb
ff9e0021
00980033
0041003d
00cc001c
ff9f008f
0070003e
00a5ffe4
ff840036
00ceff9b
ff9f0077
ff8a005c
fff3fff9
0050ffb2
00410064
ffe7ff94
ffc60047
0083ffe1
ffe7ff77
ffb5ffb7
0022000e
004b0055
0002ffe7
ff40ffef
0005006a
003fffe0
fffcff82
ff95ffc9
ffe800d3
0059ffce
0046ffc7
ffe200c8
ffa8ffc1
ff92ffd2
ffe9ffad
000b0077
0022ffff
fff5ffd0
0072ffb6
0062ffc0
0050001f
ffea003b
ff7c0030
ffe50004
00260001
ffa0ffee
fff0ffbb
008dffab
fff8ffc1
ff7e0031
fffa0064
ffc8ff4e
000b0054
ffd90036
fffa0072
ffb3ff60
ff790016
00220030
0072ffc8
003affc6
ffc5ffec
0058fffa
0018001e
006cffc4
ffd7ff25
0063004c
005b0049
003b0004
ffd8ff68
002e0023
0092ffbe
ffbf000e
ffa70038
ff96ffc0
ffa5ffc5
ff8f0039
0069009e
0045ff66
00430027
ffbc0047
ff88001c
ff7e0041
fffdffe9
fff20036
006b0048
ffe8ffc1
0014ffd0
ffe8ffac
008c005f
ff84ffd1
00ab0003
ffadfff4
ffdffff3
009e000b
ffde0048
005f0045
0043ff74
ffe2fff4
ffd9006f
fff3002c
ffedffba
ffa9ff94
ff770078
006e002b
ffd2ff77
0023008d
002d0008
0007ffe9
ffd0fffa
008f0019
ff45003d
00570031
ff860042
fff40083
009f0000
ff6a00c4
0001008e
ffd7005a
0089ffcc
006100c6
00c7ff9d
003bffb0
006cff91
0000ffba
003cffa2
00ba0070
0027ff2d
0005ffd3
ffb5ff8d
005e0049
ff9affc8
fff2000f
ffde0063
009e006e
0082ff8f
002dffcd
fff0004f
002f0026
0018002a
ff5d0075
003f000e
002cffc4
ff550004
0072fff3
ffe8fff8
0003000e
0069ff98
ff250019
004aff57
00960012
fff90016
ffd2ffce
00210071
ffccfffc
ff90ffc8
00170082
008dff48
00290012
ffeb008d
ffc0ffa7
0075ff64
001c006f
ffcfff92
ff51001d
ffc8006a
00360028
ffff0029
ffed0048
ffe20056
fffaffc3
086b13b8
fff9ffc4
ffcbff79
0016ffb6
00060015
0017ff88
000e00a8
0072ffce
ffcefff9
0001002d
ffe3ffdc
002e0001
ff860060
00830099
ffa2ffa9
000c0040
0008ff9e
ffc3004b
ff0effbf
00600046
ffe9ffa6
0072002d
00310045
fff20029
0009006c
002effec
0075ff84
ffd4ffaa
00140074
ff34ffea
0028ffa8
008b0031
ffc7ffb6
ffc60017
00450031
00bb0011
ffbb0020
0100ffdf
fff0fffa
001a001e
ffd90030
ffdf002a
ff5c00ab
007dffd4
ffb0009e
fffe0033
000bffb8
ffe7ffa3
ffe20028
fff7001d
ffbf0065
ffc80027
ffa300db
0004ffb7
0065ff69
ff84008e
ffde0007
ffe2007d
ffa3ffbd
fee4001b
ffc1ffe6
ffdbfffa
00970090
0021004a
ffe000a8
001a0055
ff8efff1
00270060
002c0077
ff9dff32
ff8d0051
0021ff86
ff560029
ffe0ffcc
ffc8fff5
003c003d
fff9000b
ff1d0084
fff60016
ffffff9d
00bbffe1
ff6a0008
ff49ff89
008efffa
ffc1ffbc
005100d4
0060ff8f
00140033
0062ffed
ffebffa3
006e0007
005bffdc
ffbc004d
003fff78
ffcf005f
ff93ffa9
00300087
fef000c0
006affae
fff6002a
000f0026
00180089
00200051
ff8e006d
ffe4ffb1
ff9dffb4
ffb1004f
ffdc0078
ff66005d
0039005f
ff7cffcb
00170062
ffb6002e
ffaf0080
00170059
0070000a
ffb5003a
00300034
0017ffa1
ffa7ffc4
ffe7000d
ffc5ff2d
ffe3ffea
0085ffee
ff16ff9a
ffebff96
ffa6007a
ff86ff6e
007c004b
ffe90049
ff8eff1f
ffd5fff5
0004fff0
ffb9fff7
ffd1fff1
ff810087
ffffffc8
0068ff84
00540096
ffe70064
0055ff15
ffe6ffb9
005ffff7
ffba0042
ff92ff8a
ff960021
ffb7ffe5
0005ffeb
ff9cff6d
0064ffe9
0065ffbf
ffffff14
ffa10047
0017ffc4
0020ffc8
ff4b001f
000c0069
ffc5ff80
0040ffe6
0079ff8a
ff78ffcb
fff00032
ffb6ff70
ffc8ffe3
ffe4ffe2
ff5f00d4
ffe8ffed
ffdd004d
ffdc006d
00200031
00360066
ff8400a2
001a0034
ffcb0003
ff7bffe0
0042ffd3
fffa0026
ffacff8a
003c0007
ffefffef
ff8b0028
0057ffb5
ffd8ffc9
0053ffe9
000a0031
ffd1ffbe
ffafffab
ff990044
0033fff8
ffa6ff10
fffa0057
001efffc
004000b6
ffc7005f
0003ffff
0096ffd9
fff7ffc4
0031ffdf
ff94005c
ffbb0006
ffacffd7
004affbf
003a0009
0089005b
ffd9ff71
002f0062
0059000c
00770044
fff9ffcb
ffc5ffc6
00410026
ffc5000a
ffaeffb4
ff83ff54
ffe3ffee
fff30029
ffff00b1
0015ffd8
ffec0058
000dfff1
ffb8ffdb
00360030
000dff15
00060034
ffa3ffbc
00140015
ffc7ffc8
007cff88
ffd7ff0c
0050ffe0
0026ffc7
007affdc
ffb9ffa5
003c0065
00460057
0011002e
0052fff2
ff86ffb6
ffdcfff5
ffad0077
0053ffd0
003500e2
ffd5ffb3
ff41ff83
001c0029
0017ffca
ffa5ffa7
00220136
fffeff33
000f001f
ffa70090
00af002c
ffe90060
ffdc0060
0000ffd2
0009003e
004b0092
ff91006b
0051ff81
003a002e
ffebffa1
ff03ffa9
002d0005
008fffa4
ffb50033
ffe30098
00a4000c
ffe2ff65
0046008a
ff940016
ff850058
00330029
ffecffe9
ff99ffa8
fff4ffcd
00b8ffc8
ffd3ffb1
0011fff1
00310073
ffb6ff69
ffab00de
007100ae
ff91002b
ffe1ffdd
ffc30033
ff340075
ffebffb3
ffd7008d
ffdc004a
0017ff73
ffcd0058
001cffd3
ffc8005a
ffdbffb7
00130037
0045ffdc
ffe700be
00a8ffbc
ffecffeb
fffe0053
ffd8fffe
003dfffe
ffaafff7
0088ffae
000009c8
ffffe032
000012f5
ffff7471
00000608
fffff437
000017b5
fffff6bd
fffffa8c
00001397
fffff6d2
000009ac
ffff987a
00000326
fffff0ed
00006560
ffffdccf
00005527
ffffd428
00001cc6
fffff236
ffffff38
fffffe1b
ffffff50
00000376
ffffe5df
0000172c
fffffbed
000015b8
ffffd761
00005772
ffffc4d4
00004a8f
ffffa7ee
00001627
fffff3c4
fffffc75
00000103
0000013b
ffffffb4
ffffdd3e
00000d45
ffffd4c6
00001ca5
ffffd05a
00001b72
ffffd65a
0000138c
ffffca86
00001492
ffffec47
0000185b
00000e1f
ffffff6f
0000045f
fffff1a2
0000047f
fffff638
00006297
ffffe126
00004be7
ffffe693
0000113f
ffffe829
000012ec
ffffca69
0000106b
fffff1ed
00001626
ffffe2bf
00001f1c
ffffeb0c
00001b4a
fffff071
00001796
fffffcc3
ffffcbb1
00001ed6
fffff2ce
00001f67
ffffcef6
00001523
fffff804
00000dd7
ffffe159
00000afc
fffff279
00000d4d
fffffe32
00000396
fffffd22
00000c32
00000e23
fffff9e5
00001036
ffffe149
000026ab
ffffe2d0
00002d1d
ffffc573
0000434e
ffffb885
00001bc3
fffff568
fffffd23
00000416
fffff635
000002b2
ffffe0e0
000011ca
fffff7c1
000003da
ffffcea5
000009ba
ffffe706
000015df
ffffe1bd
000034c4
ffffeb61
00001e8d
00002d85
000000b0
00000b69
fffff9dd
00000ec2
ffffd608
000039e6
ffffef43
000027f5
fffffa78
00001bf6
fffff5aa
00003ddf
ffffed7e
0000165e
ffffecfc
00001156
ffffc8e4
000020c5
fffff57a
000006eb
fffffce0
00000b1c
fffff5c0
ffffe0ef
0000216f
ffffd6af
00000cbb
ffff95c1
00000af4
ffffe647
00003f4c
fffff624
000005e7
ffffa85b
000023cf
000002e5
000008ad
ffffffa9
ffffffd1
000010fb
ffffdc7f
00002a6f
ffffdfb1
000021e0
fffff42d
00002843
ffffd497
00000c22
ffffda6f
00000b01
ffffdbb9
00000219
00000032
fffff694
000006cb
fffff92b
00006958
ffffef30
00000363
ffffdf31
000022f9
fffffa35
00003bd4
fffff684
00002d50
fffff142
00000dd7
00000bcc
fffffbd0
000012d9
fffff1f4
fffffd96
000014fb
00000008
000003da
00000263
ffffd94e
00000972
fffff2e4
00001895
ffffcf4a
0000313c
ffffdf4d
000022b2
ffffd966
0000249d
ffffbfc2
fffffeb1
0000039f
0000084d
fffffdc6
ffffcc41
00000389
fffff2bd
000008df
ffffd313
0000015f
ffffe311
000000ed
fffff4f1
00002663
ffffd43f
00002dff
00000493
ffffe693
00000a76
fffffdb7
00000af0
ffffef4f
00001549
ffffc404
00003470
ffffe701
00008176
ffffe05c
000007bd
fffff9c1
00003b92
ffffe5c5
ffffeec8
000002e7
ffffe22d
000005de
fffff87b
000013a4
ffffda8b
00000378
fffff833
0000513a
ffffe064
0000263a
fffffc43
000015b0
ffffdda5
00000a4b
00002324
fffff2fd
000034b3
fffff685
00000439
ffffec49
00000dd8
fffffb90
fffffd4c
00000b34
fffffd7e
000007dd
ffffd00d
0000228b
ffffe3a6
00001c21
fffff390
0000a9a4
ffff9380
00001e14
fffffdc4
00000a3e
fffff55d
000002df
000019d6
ffffef20
000016c2
fffffcc0
00002979
ffffdfa7
00003d3a
fffff345
0000065d
ffffe781
00004c64
fffff5cf
000011e4
fffffd9d
00000e61
fffffabb
ffffb705
00000dcf
ffffe6c3
000007ff
ffffe5a7
00000c98
ffffcc44
0000214f
fffff313
00000471
ffffe939
00000c37
fffff408
fffff9f6
0000031f
0000099f
000009e3
ffffc626
00003496
fffff209
00001598
fffff077
000035fa
ffffca14
000027e5
fffff980
00000e86
fffffb4a
000080f7
ffffda3f
000025d2
ffffea04
00003608
ffffec04
00000ad4
ffffe3eb
fffff2a7
000002ef
fffffdfc
00001743
ffff4388
00005159
ffffe6ef
00002a24
ffff9d14
00001d4b
ffffda60
00006dcc
ffffd78a
000001bf
fffff022
00000a58
0000118f
ffffc92c
000009dc
ffffef1f
0000369b
ffff9330
000020b2
fffff746
00002a46
ffffce3a
00000d50
ffffdc0b
00000024
fffff612
00000349
000000b7
fffff804
00000690
ffffeeae
00000c4b
ffffda49
00001073
ffffcde8
00004832
ffffffea
00000a6f
ffffbe47
000002ba
ffffff3c
0000024a
ffffff53
fffffe0e
000025da
ffffb344
00001517
ffffea83
000004b7
fffff60a
00000222
ffffe8e2
000004ae
ffffdd49
000010f0
ffffa6b1
000007cf
ffffdf6b
000070f8
ffffe898
0000218f
ffffd8ea
0000285e
ffffec81
ffffdb54
00000d1a
ffffe50d
00001133
ffffdb80
00000861
ffffed6d
00002871
ffffca18
00001be3
ffffaae7
00000a4e
00000151
00001191
fffff55e
0000025c
000010f2
ffffb8ad
00000da1
ffffceee
00002e9e
fffffb13
00004935
ffffcf89
000007d8
ffffef29
0000249b
ffffd97f
000002d1
000002fa
fffff97a
fffff736
ffffdeea
00001f28
fffff671
00002344
ffffbca6
000007a5
ffffe3b8
00002396
fffff32d
00003a6b
ffffc788
000008bf
00000366
fffffe0e
00001217
fffffca4
fffffc25
00001913
fffff06b
000008b3
00001ea0
fffffebc
00000598
fffff681
00005036
fffff1b9
00004751
ffff7d9b
000016ec
ffffdf7f
00004257
ffffa4f5
00002715
ffffffe7
00000bc0
fffffecb
fffff031
00000de1
ffffe3c4
000010ce
ffffeb68
00003d3e
ffffc8f9
00001b09
fffffab6
00001945
ffffea3b
000023df
ffffff26
fffffb81
00000684
00000483
00000d15
ffffeac3
000006fa
ffffe23d
00004d31
fffffd57
00004187
ffffe28c
00002700
fffffb21
000044ca
ffffeaef
fffff932
0000008a
fffff272
00000112
fffff035
00001704
ffffde65
00001512
ffffd590
00006102
ffffd96b
00001768
fffff81e
00001348
ffffec5b
00002589
00000245
ffffe60e
0000315c
fffff0b7
0000114b
fffff987
0000019c
fffff4e4
00000342
fffffdc8
00000572
00000417
ffffe126
0000380b
ffffebe1
00001d9a
ffffd834
000032a7
fffff5bf
000047ca
fffffbdc
0000283c
ffffdb0e
00001961
00000502
fffff2ae
000004b3
fffffe83
0000027c
ffff9923
00000d4c
ffffa724
000047f5
ffffc45b
000077e4
ffffe962
00000c5c
fffff8f0
0000016c
ffffe2a2
fffff5f6
000006a1
fffff693
00001310
fffff599
00001161
ffffd4fc
000030d8
ffffbedc
00007d81
ffffe247
00000c4e
ffffe47a
000001c0
fffff825
000012d0
000008e6
fffff7b5
000013a2
ffffc52b
00001bf3
ffff9fa5
00000994
ffffcfad
00002631
ffffd36b
00000b1a
ffffefab
000007cf
fffff9a9
00002641
fffffaae
00001c98
ffffdd1b
00003d6f
ffffecad
fffffc69
fffff6d9
00000042
00000f92
ffffd88b
000014c6
ffffecda
00000b9d
ffffe507
00004061
ffffccad
00004f35
fffff92c
00002ec9
fffff219
00000982
00000277
fffffe76
0000028b
fffff373
00000cf2
fffff8e8
0000333f
ffffc1f5
000008cd
ffffd098
00000924
ffffc622
0000196d
ffffe1af
000018b1
fffffd29
ffffe93f
00001288
ffffe09a
00000776
fffff73f
00001de6
fffff8ef
0000010c
ffffd838
00001647
fffff7a8
0000320b
fffff6e3
00000e5a
fffff902
00000a72
000026af
ffffef69
0000157a
fffff7bf
000000b3
00000013
000006e5
fffffc24
00000929
ffffc59a
00002028
ffffe66a
000015b8
ffffe5ea
000014b2
ffffde35
00002745
000000e1
000003f8
fffffdf7
fffff0a8
0000010f
fffff333
00001117
fffff936
0000048c
ffffe958
00000f93
ffff9bc1
000018fc
ffffeee2
00003c03
ffffc52a
00000b7b
ffffee25
00002a9c
000018c3
fffff2e2
00000f63
ffffab5c
00003942
ffffc2d1
0000273c
fffff633
0000063c
ffffcc1d
00001cf2
ffffe12d
00001326
fffffb99
000008e4
fffff181
ffffded5
000014c1
fffff454
000005f2
fffff4f8
00005527
ffffd32c
000025d3
ffffdbbd
0000249d
ffffe318
00001238
ffffffab
000005c0
fffff728
000000f7
fffff8f2
00001ce5
fffff3f4
00000f02
fffffee0
fffffac4
000004c9
fffff5d8
0000124b
ffffc442
00005049
ffffff8a
000016ac
ffffd7e4
00003e28
ffffe5c7
00001d55
ffffe6e6
000008a1
ffffe77e
ffffdbe8
000027f3
fffffb1b
00000b04
ffffae22
00000fa7
ffffdc6a
00002b50
ffffeccf
00007da4
ffffece9
000034cd
fffffa1a
00000ee6
ffffe976
00000923
0000094d
ffffcd0f
00001b4e
ffffe39f
00001973
ffffe59d
0000205c
ffffea91
0000248f
ffffaf79
0000246a
ffffd58f
fffff94c
ffffff9f
00000301
fffff36b
ffffc006
00001d21
ffffea15
00000a9e
ffffe95e
0000006c
ffffbe63
00001f80
ffffde27
00000b4e
fffff11f
00001bce
0000432d
ffffaebf
00000cdc
fffff942
00000732
fffff33c
00004a26
ffffdc24
00000622
fffffcfa
000002f7
ffffffeb
ffffe9eb
000012e3
ffffe1a5
00000f89
ffffbea0
000028e3
ffffec4a
0000193c
ffffedde
00001cfe
ffffa3f1
0000555e
fffffc43
fffffe34
0000021a
00000312
00001a51
ffffd359
000035b7
ffffa10a
0000253d
ffffdcea
000024db
fffff458
0000015b
ffffe63b
00002a2e
ffffeba2
ffffef1b
0000026c
fffff029
0000073d
ffffec1f
000002ff
ffffca30
00003c73
ffffc874
00002054
fffff71e
000038f6
fffff53a
00000425
fffffe07
00000adb
000006fc
fffff019
00001212
fffff948
000046c0
fffff77a
000026aa
fffff4ec
0000241a
ffffebff
00002ee8
ffffd857
00002f1c
ffffeb3d
000061b6
fffff86a
000017de
ffffe185
00003311
00000061
00000194
ffffff3e
00000338
fffff128
ffffcef6
000010ad
fffff79b
00000db2
ffffef92
000005c2
ffffcee3
00004d2a
ffffe4b5
00002d0e
ffffa466
00000941
000000c2
fffffe90
00000390
fffff337
0000416b
ffffac21
00001067
ffffd151
00002c14
ffffd539
000006df
ffffdc4b
00000052
fffff7ed
000015f6
ffffdc9f
fffff3d1
00001601
ffffecdf
00001266
ffffde78
000023c3
fffff1ec
00001b4a
ffffe941
000009d3
ffffccdb
00002274
ffffe993
000016c3
fffffea4
000007c2
00000a63
fffff494
00001087
ffffb042
fffff934
fffffcca
fffff8f5
000000eb
00001f40
fffff782
00001554
fffffe7a
000016a3
ffffe490
00001b30
ffffe4e5
00002474
ffffe603
00001dbc
fffff826
fffffc40
000019f9
fffffa55
000008f0
ffffee8a
00002398
ffffe8df
000008b3
ffffd70f
000039ce
ffffd7d5
00002879
0000015a
00002d62
fffff8c0
0000268a
000016eb
fffff2b4
00000559
ffffed9f
000036fe
fffff539
00000962
ffffa81f
0000165c
ffffd0d2
00000f43
ffffd2fa
00000ae9
fffffac7
00000256
ffffd2a8
ffffc5fa
00000482
ffffe7cc
00003888
ffffd541
00003501
fffff1db
00003eb9
ffffd066
00002755
ffffcc08
0000488e
ffffefad
00000193
fffffe1f
000032be
ffffca7c
00001da4
fffffe68
00000c7d
0000028e
ffffff9d
00000266
0000013f
00001bb6
ffffc2ad
0000278f
ffffb6ed
00003535
ffffb851
00001a97
ffffd474
00001c6a
fffffb93
00001e1c
ffffeef0
000002b6
000001d9
fffff2df
00000853
ffffe1e1
0000268d
ffffd757
0000551f
fffff065
000019d9
ffffe251
00002ddc
ffffd812
00000370
fffffea2
00000cb5
0000069a
ffffeb84
0000174d
ffffeb3f
00003560
ffffedfc
00000e0f
ffffea8d
000027e5
ffffe567
00000f7a
ffffdabe
00001da9
fffffe01
000018ed
00000076
ffffedfe
00002014
fffffc00
ffffffe4
ffff9dbf
0000307b
ffffe5a0
000016f3
fffff31e
0000140c
ffffc42e
00006cb1
000005cc
fffff5d8
00000cc5
ffffc9e4
00000f4a
ffffee8b
00003412
ffffc9c9
00001ecd
ffffe3e7
00002651
ffffebf6
0000338d
fffffa73
00000877
ffffe04f
ffffe230
000037b5
ffffd2c7
00000f15
ffffc5b4
000009ac
ffffe312
000010ea
fffff0f1
0000228b
ffffe0ed
0000023c
fffff67b
00000848
ffffe760
000006c7
00003e30
ffff8ac7
00000bbf
fffff2be
000019f7
ffffef4b
000039ad
ffffd9c1
000014b1
ffffee57
00002c6d
ffffeace
ffffffee
00000baa
00000576
ffffff38
ffffb714
0000163c
fffff130
00002506
ffffef26
000005c6
ffffd8f7
00002baf
fffffa1c
0000092d
ffffbad5
00000a69
00000f30
fffff3e9
0000027e
fffffbe0
ffffff28
00001013
fffff6e8
00000308
00000eba
fffff1e5
00001427
fffff1f2
00003965
ffffbdf6
00003441
ffffded6
00005d47
ffffd3ef
0000151e
ffffb5a2
00000338
0000033c
0000010d
fffffe3a
ffffeddf
0000100d
fffff639
000011a4
ffff9e52
000023c6
ffffeb4f
00006013
ffffe344
ffffffe4
ffffed80
00002d5f
fffffc41
000003e6
0000089c
00000048
0000628d
ffffa82e
00002c4c
fffff2be
00001856
fffff680
000058ff
ffffc5e5
00001894
ffffe498
0000060c
fffffad2
fffff512
00000018
fffff8f0
0000029e
ffffd941
000063c9
ffffb6ae
0000234e
ffff6d61
00001037
ffffd964
00001066
fffffb3f
00001889
ffffe562
00000910
ffffa4e4
00001344
ffffcb82
00000d79
ffffe53c
0000030e
fffffb69
000002a1
00000057
ffffdaea
00001dba
fffffca3
00001415
ffffe0f1
00001a30
fffff036
00002338
ffffdc65
00002a3a
ffffef12
fffff412
fffffbfa
fffffc15
fffff855
ffffefae
0000048b
ffffbe0f
00002b47
ffffec3b
00001f7f
fffff6c0
00003162
fffff329
0000202e
ffffdb18
0000148b
fffffe9e
00000017
00000129
fffff925
000021ae
ffffdd34
00000877
ffffc530
00002cb0
ffffd485
000026b0
ffffbfbd
000001e3
ffffc765
00000a6c
fffffe7e
fffff9c7
00000a7b
fffff907
00001850
ffffe9dd
00003265
ffffe3eb
0000259f
ffffcdc4
000009a8
ffffe710
00002c8a
ffffe7ab
00004120
ffffed0f
00000b96
fffff21a
0000340c
fffff949
000020cc
fffff49f
0000113f
fffffa50
00000319
00001040
ffffdda5
000013fc
ffffe3f8
0000340e
ffffee77
00001da9
ffffb011
00003d0c
fffff8e2
00000aad
fffffab7
ffffff25
00000024
00000164
fffffdc5
ffffee6e
0000152c
ffffd50c
00003104
ffffc115
00006077
ffffd615
0000155a
fffffc3c
00000c18
ffffe48d
000025ad
fffffb08
fffffc82
00001db0
fffff6b7
00000c1f
fffffee2
00004fcf
ffffdd30
000022d1
fffff789
00003194
fffff295
0000026e
fffff844
0000215e
fffffd79
fffffaf0
000021a2
fffff3c0
00000a7f
fffff231
000032a6
ffffb61c
00000f6c
00000c2d
fffffe27
000007bd
fffff91d
00000acd
ffffe0c1
000021e2
fffff983
00002dd6
ffffec1e
0000569d
ffffd91d
00001bd5
ffffe4f0
00001461
ffffec2d
fffff9a4
00003447
ffffbeb0
00000eb1
fffff4b7
000020e2
ffffed91
00000183
ffffcf6f
00001ee0
ffffd645
000012bd
ffffed02
00000dcc
ffffe15a
00000114
000004ce
fffff53e
00002528
fffffa0b
00001a7f
fffff8c7
00004257
ffffbc37
0000508e
ffffe81e
00002d91
fffff74d
000008c0
ffffffce
00000568
fffff895
fffff04a
00000590
ffffed33
000007f5
ffff985a
0000367e
ffffaa64
000053d6
fffff4a8
0000351a
ffffd80c
000006d2
fffffdd6
fffffbb9
ffffff3b
fffffe1c
ffffdf44
0000045e
fffff4bd
0000052c
0000284e
fffff115
00000b50
fffffb3b
00006181
ffffe927
000009ac
ffffd889
00003e5e
ffffcd6c
00000669
ffff87b2
00002b17
fffff442
00000dbe
fffff193
ffffc120
000005e7
fffffa48
00004730
ffff6907
0000044c
ffffd5ef
00001d15
ffffe685
00005c95
ffffedd7
000019ef
fffffe19
00001119
fffffe32
000002df
00001701
ffffd4f2
00000ecc
ffffe780
00001c65
ffffaefb
00000ce0
ffffe6cd
000008ac
fffff1ad
0000147c
fffff391
fffffd84
fffffeed
fffff871
0000042d
fffffafe
00001530
ffffc981
0000095e
fffffa70
00001bd6
ffffde5d
000042d5
ffffe838
00004b34
ffffecf1
000013c6
fffff572
0000104e
fffff1a2
00003305
fffffc53
000008d0
fffff47e
000030a0
fffffeb2
fffff5f2
000028c4
fffffd26
00005275
ffffadf8
0000546d
ffffd52f
00006000
ffffd507
00002727
ffffe39c
00001189
fffffd66
0000027e
fffff678
ffffebb8
00000db0
ffffccd4
00000873
ffffef2f
000029d0
ffffda22
000001d9
ffffeab6
0000427a
fffff87a
000041c5
00000332
000000bb
00000590
00000218
00000585
ffffea31
000022b6
ffffd4b8
0000412b
ffff7c2e
00003a7f
ffffabea
00001883
ffffe7d6
00000a55
ffffdd22
0000045f
fffffe56
fffffb23
fffffda9
ffffecdc
000039e2
ffffb4b0
00000e06
ffffde81
00001108
ffffd444
00000d94
ffffe8e0
00003634
ffffdd78
0000116f
ffffcc7e
00000926
ffffd6a6
00002cef
ffffe724
00000768
ffffeba0
000031bd
0000050d
fffff365
000018a7
ffffd4d4
00007eb3
ffffed2b
00001e14
fffff60f
00000984
ffffe9ce
00001da0
ffffdf5d
00000404
fffff156
00000f9b
fffffa0f
fffffbd8
000008d4
fffff08c
000013aa
fffff431
0000160d
ffffd43d
0000317d
fffffa33
000018ab
fffffbb6
000018cc
fffffa8f
000001cc
fffffda7
00000102
00001e4e
fffffe30
00002de4
ffffed6d
00001b86
ffffe86f
00002117
ffffc8f8
00000777
fffff224
0000148f
fffff16a
fffffc7e
00000269
fffffac0
00000506
fffff4c9
00001cb6
ffffda70
00002f3a
fffffea4
ffffff44
fffffb77
000001d9
0000137b
fffff839
0000059f
ffffe7fa
00000a3d
ffffd4cf
00003f09
ffffee7b
00001e89
ffffe1d2
00000ecf
ffffe749
fffff7d8
00000a6e
fffff99e
00001511
fffff061
00003a88
ffffbdfd
00002baf
fffff850
000037ea
ffffdb6e
00001b62
fffffcbb
00003154
fffff63b
000036b3
00002bfe
ffffe86d
000035a9
fffff5bc
00000e9f
ffffead4
000002f3
ffffa2e5
000010a4
fffff0d8
00001865
ffffea35
ffffffc5
fffffcad
00000c97
fffff006
ffffd19b
00005783
ffffe2c2
00000b53
ffff83bf
0000088b
fffff2a5
00004675
ffffe7db
00000394
ffffea96
00004bd1
fffffa30
00000821
00000333
0000078b
ffffe06d
00002179
ffffef3d
0000121c
000000bc
fffffeec
fffffd81
000001bc
00002d65
ffffde77
00003a7c
ffffe6d8
0000089d
ffffca8c
00001a2b
ffffb709
00000b59
fffff521
000011fc
fffff95f
000000bd
000007e6
ffffe35e
000017f3
fffff49b
0000513f
ffffe1e2
000016b6
ffffe90d
00002267
ffffe35e
000038b3
fffffbf3
000007df
ffffe7af
000014fb
00000655
ffffe951
00000112
ffffe0f5
00002e6b
ffffad92
00004302
fffff1e9
000027ef
ffffeac4
00003636
fffff109
00000090
fffff9b4
00000459
ffffff33
ffffeaf1
00000dba
fffff7c6
00003408
ffffd58d
00001ccf
ffffdefc
00004098
ffffd6a2
00001033
ffffee15
00000aab
fffff3b1
00005300
ffff8f28
00002f7c
fffff9a3
00002201
ffffe1b2
00001084
000006bc
fffffc96
00000305
fffffade
00002b4f
fffffabd
0000070e
fffffb23
0000215b
fffffbc4
000024b6
ffffc2cf
000001d5
fffffcbd
00000b77
fffff7ae
ffffd1e3
00000af9
fffff9d3
00001835
ffffa08b
000026f9
ffffe2c2
0000529c
ffffd2c5
00001f2c
fffff0f8
00008300
fffff4f5
000010d3
fffff4fb
00000448
0000014c
ffffd944
0000159c
ffffe6ca
00002c42
ffffd7c1
00000b2b
ffffc8db
000029fe
ffffec0f
00000446
ffffeda0
0000030f
fffff15d
fffffc82
fffffbc2
ffffdd4e
00003478
ffffe940
000012fd
fffff83f
00003069
ffffe22f
00004976
ffffe6a7
00002b4d
ffffeac4
0000158c
ffffd3b6
00001a5e
ffffb5be
000027cd
ffffee27
0000213d
ffffcc38
fffffff1
fffffe1f
fffff9a8
00000d30
0000002b
0000302a
ffffbc45
00000f6e
ffffc1e7
00009e3a
ffff8041
00001811
ffffe4d7
00000ffe
fffff653
000013ce
ffffe4ad
fffff1f0
00002d77
fffff7f9
00000f47
ffffdfa4
000081e5
ffffd1bf
00001bd0
ffffdbe6
000052bf
ffffce76
00003120
fffff426
00000245
fffffda2
00000653
000013ea
ffffd0df
0000084d
ffffe470
0000aeb7
ffffd08c
0000137c
ffffc4df
00003275
ffffead2
00003086
fffff385
fffffc74
0000015f
0000023b
ffffff93
ffffe52e
00000d76
fffffa0c
0000128d
fffffb8a
000010e7
0000007d
0000022e
00000568
fffff1e7
000036a2
ffffdf03
00001f86
ffffbd1d
00002003
ffffe268
000014df
ffffec3e
00002a28
ffffea8d
000007b9
00000c8f
00000371
fffffe72
ffffe454
000023e5
ffffa78f
0000533c
ffffc678
00002052
ffffd5a3
00001614
ffffed19
00001d5d
ffffc327
0000527a
0000092c
00000148
ffffff1d
fffffbaa
000016f5
ffffd811
0000589d
ffffd917
00001dfd
fffff04a
00005d1d
ffffdc77
00001336
fffffa1e
000027fe
ffffdabb
ffffe3df
00000d23
fffff6bb
000015d7
ffffeebd
0000055f
fffff5a3
00002e98
ffffe722
000015fe
ffffe43c
000005fa
ffffdf18
000003b2
fffff848
000002bc
ffffc242
00002282
ffffbabf
000036fa
fffff66c
fffffe65
fffff1a1
fffffccc
00001d5e
ffffde1d
000018e4
ffffff43
00000c08
ffffd751
00000f9e
ffffb53f
000035c7
ffffe8e5
000006ab
fffff31a
00000309
00000371
00000123
00000eec
ffffdba2
00003667
ffff90d4
000005b3
fffff56c
000025c1
ffffd470
0000414e
ffffd147
000025a3
fffffb78
00001404
000010b9
fffff42c
ffffffaf
fffff09e
000004eb
ffffe745
000032cb
ffffd658
0000153f
ffffb975
00002b76
ffffbcc7
00000bfa
fffff4d4
000002a7
fffff65a
ffffe89b
0000039c
ffffdc26
00001576
ffffad63
00007d0b
fffff9c6
00002138
ffffe64f
000010b0
ffffec59
000080ac
ffffd3f9
00003b4e
ffffde72
000056c5
ffffd150
00000b66
ffffecc6
000008bd
fffff444
000004b7
fffffc02
000001a4
00001816
ffffd549
00001dcb
fffff812
00000e7a
ffff8e01
00004381
ffffd1a8
000005bb
ffffe733
00000717
fffff443
fffff2bd
00000d00
fffffbf0
fffffd10
fffffda3
00002659
fffff420
000032fc
ffffd21a
0000358a
ffffec62
00003086
ffffdecd
0000064e
fffffd58
00002d16
000009c0
ffffef61
00000715
fffff425
00002097
ffffeb8a
00000bb1
ffffa723
000066f2
fffff93c
000045f3
ffff9b1b
00000c81
fffff365
0000060c
fffffad9
ffffe182
0000084b
ffffe5a2
0000204f
ffffb7ae
0000132c
fffffce7
000096ac
ffffcd05
00001a75
fffffbf0
00000a93
ffffe9ca
000053ce
fffff618
000047cb
ffffd3f8
000047ea
ffffcb8e
000057d1
000000af
fffff462
00000409
00000860
00002127
fffff342
00003432
ffffe637
0000270c
ffffe93a
000017ac
fffff02d
00002444
ffffea88
00001bf4
ffffda95
00000221
00000b40
fffff5bf
000009dc
ffff9f67
00000c10
ffffe793
00001703
ffffe652
00003319
ffffc364
00002282
ffffec73
00000a48
fffffc9c
00000883
00000fcd
ffffee22
00000aa6
fffff344
000087ba
fffffa96
0000528e
fffffb5d
00002526
ffffd89c
00000a6a
ffffffde
00000d62
fffff9bb
000002c9
fffffb56
fffff627
00001507
ffffca21
000051b0
