0
0
0
0
0
0
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
0
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
1
3
3
3
3
3
3
2
