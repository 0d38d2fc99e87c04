# A 1 put before the top's total power (90.9 mW becomes 190.9), past any baseline: the power aim check must fail
s/"power_mw": *([0-9.]+)/"power_mw": 1\1/
