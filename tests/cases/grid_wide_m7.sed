# Applied to a routed DEF: every M7 supply strap three times as wide, which takes over a fifth of the M7 tracks
s/\(ROUTED\|NEW\) M7 288 + SHAPE STRIPE/\1 M7 864 + SHAPE STRIPE/
