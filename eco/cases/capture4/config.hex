0000d000
00000000
00000003
00000000
0000d000
000034c9
00000001
00000000
