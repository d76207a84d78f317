0000d000
00000000
00000002
00000000
0000d000
0000248a
00000001
00000000
