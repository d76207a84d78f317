rx512 rx slot lost at sample 512, the DR-4 case
rx0 rx slot lost at sample 0, both streams valid otherwise
rx1 rx slot lost at sample 1, both streams valid otherwise
rx1023 rx slot lost at sample 1023, both streams valid otherwise
capture2 three captures, rx slot lost at sample 0 of capture 2
txhole rx one cycle behind, then tx slot lost at sample 512
lag1 two captures, rx one cycle behind tx throughout, tx idle every eighth cycle
lag3 rx two cycles behind tx, then three from sample 512
evenodd two captures, tx in even cycles, rx in odd cycles, starts of both parities
twoslips rx slots lost at samples 300 and 700, misaligned
capture4 four captures, rx slot lost at sample 512 of capture 1
stall rx slot lost at sample 1, both streams stop at sample 600, timeout 40
quiet tx all zero, rx slot lost at sample 1
