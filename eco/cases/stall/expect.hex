04000000
00000000
