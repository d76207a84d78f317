0000d000
00000000
00000000
00000000
0000d000
00000a0d
00000001
00000000
