include = "signoff/fallow_fac.toml"

# Bounding case for static IR drop. The chip feeds each TopMetal2 strap only
# at its two ends, at the west and east edges of the core. The main
# configuration feeds every pin shape along its whole length, which bounds the
# drop from below.
[power]
sources.VDD = [
    ["TopMetal2", 20.16, 74.08], ["TopMetal2", 2928.00, 74.08],
    ["TopMetal2", 20.16, 149.68], ["TopMetal2", 2928.00, 149.68],
    ["TopMetal2", 20.16, 225.28], ["TopMetal2", 2928.00, 225.28],
    ["TopMetal2", 20.16, 300.88], ["TopMetal2", 2928.00, 300.88],
    ["TopMetal2", 20.16, 376.48], ["TopMetal2", 2928.00, 376.48],
    ["TopMetal2", 20.16, 452.08], ["TopMetal2", 2928.00, 452.08],
    ["TopMetal2", 20.16, 527.68], ["TopMetal2", 2928.00, 527.68],
    ["TopMetal2", 20.16, 603.28], ["TopMetal2", 2928.00, 603.28],
    ["TopMetal2", 20.16, 678.88], ["TopMetal2", 2928.00, 678.88],
    ["TopMetal2", 20.16, 754.48], ["TopMetal2", 2928.00, 754.48],
    ["TopMetal2", 20.16, 830.08], ["TopMetal2", 2928.00, 830.08],
    ["TopMetal2", 20.16, 905.68], ["TopMetal2", 2928.00, 905.68],
    ["TopMetal2", 20.16, 981.28], ["TopMetal2", 2928.00, 981.28],
    ["TopMetal2", 20.16, 1056.88], ["TopMetal2", 2928.00, 1056.88],
    ["TopMetal2", 20.16, 1132.48], ["TopMetal2", 2928.00, 1132.48],
    ["TopMetal2", 20.16, 1208.08], ["TopMetal2", 2928.00, 1208.08],
    ["TopMetal2", 20.16, 1283.68], ["TopMetal2", 2928.00, 1283.68],
    ["TopMetal2", 20.16, 1359.28], ["TopMetal2", 2928.00, 1359.28],
    ["TopMetal2", 20.16, 1434.88], ["TopMetal2", 2928.00, 1434.88],
    ["TopMetal2", 20.16, 1510.48], ["TopMetal2", 2928.00, 1510.48],
    ["TopMetal2", 20.16, 1586.08], ["TopMetal2", 2928.00, 1586.08],
    ["TopMetal2", 20.16, 1661.68], ["TopMetal2", 2928.00, 1661.68],
    ["TopMetal2", 20.16, 1737.28], ["TopMetal2", 2928.00, 1737.28],
    ["TopMetal2", 20.16, 1812.88], ["TopMetal2", 2928.00, 1812.88],
    ["TopMetal2", 20.16, 1888.48], ["TopMetal2", 2928.00, 1888.48]
]
sources.VSS = [
    ["TopMetal2", 20.16, 36.28], ["TopMetal2", 2928.00, 36.28],
    ["TopMetal2", 20.16, 111.88], ["TopMetal2", 2928.00, 111.88],
    ["TopMetal2", 20.16, 187.48], ["TopMetal2", 2928.00, 187.48],
    ["TopMetal2", 20.16, 263.08], ["TopMetal2", 2928.00, 263.08],
    ["TopMetal2", 20.16, 338.68], ["TopMetal2", 2928.00, 338.68],
    ["TopMetal2", 20.16, 414.28], ["TopMetal2", 2928.00, 414.28],
    ["TopMetal2", 20.16, 489.88], ["TopMetal2", 2928.00, 489.88],
    ["TopMetal2", 20.16, 565.48], ["TopMetal2", 2928.00, 565.48],
    ["TopMetal2", 20.16, 641.08], ["TopMetal2", 2928.00, 641.08],
    ["TopMetal2", 20.16, 716.68], ["TopMetal2", 2928.00, 716.68],
    ["TopMetal2", 20.16, 792.28], ["TopMetal2", 2928.00, 792.28],
    ["TopMetal2", 20.16, 867.88], ["TopMetal2", 2928.00, 867.88],
    ["TopMetal2", 20.16, 943.48], ["TopMetal2", 2928.00, 943.48],
    ["TopMetal2", 20.16, 1019.08], ["TopMetal2", 2928.00, 1019.08],
    ["TopMetal2", 20.16, 1094.68], ["TopMetal2", 2928.00, 1094.68],
    ["TopMetal2", 20.16, 1170.28], ["TopMetal2", 2928.00, 1170.28],
    ["TopMetal2", 20.16, 1245.88], ["TopMetal2", 2928.00, 1245.88],
    ["TopMetal2", 20.16, 1321.48], ["TopMetal2", 2928.00, 1321.48],
    ["TopMetal2", 20.16, 1397.08], ["TopMetal2", 2928.00, 1397.08],
    ["TopMetal2", 20.16, 1472.68], ["TopMetal2", 2928.00, 1472.68],
    ["TopMetal2", 20.16, 1548.28], ["TopMetal2", 2928.00, 1548.28],
    ["TopMetal2", 20.16, 1623.88], ["TopMetal2", 2928.00, 1623.88],
    ["TopMetal2", 20.16, 1699.48], ["TopMetal2", 2928.00, 1699.48],
    ["TopMetal2", 20.16, 1775.08], ["TopMetal2", 2928.00, 1775.08],
    ["TopMetal2", 20.16, 1850.68], ["TopMetal2", 2928.00, 1850.68],
    ["TopMetal2", 20.16, 1926.28], ["TopMetal2", 2928.00, 1926.28]
]
