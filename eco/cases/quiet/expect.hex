01000000
00000000
