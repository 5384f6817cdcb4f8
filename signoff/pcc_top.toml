include = "signoff/pcc_top.limits.toml"
design = "designs/pcc_top.json"

# The top's layout holds eight partitions, so its decks and extraction take
# several times the partition's time.
patience = 4

# The routed partition's hand-off views; CI, which stops the partition at
# placement, points this at the placement abstracts in the base folder.
[vars]
partition_views = "build/flow/results/asap7/pcc_partition/base/views"

[files]
synth = "build/flow/results/asap7/pcc_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcc_top/base/6_final.odb"
gds = "build/flow/results/asap7/pcc_top/base/6_final.gds"

# Bump feed points: each rail's bumps stand on a 43.2 um grid, two M9 strap
# pitches, with VSS offset by about half a pitch. Each bump feeds its rail's
# M9 strap at three points 6.4 um apart, under its 16 um pad.
[power]
sources.VDD = [
  ["M9", 28.680, 15.200],
  ["M9", 28.680, 21.600],
  ["M9", 28.680, 28.000],
  ["M9", 71.880, 15.200],
  ["M9", 71.880, 21.600],
  ["M9", 71.880, 28.000],
  ["M9", 115.080, 15.200],
  ["M9", 115.080, 21.600],
  ["M9", 115.080, 28.000],
  ["M9", 158.280, 15.200],
  ["M9", 158.280, 21.600],
  ["M9", 158.280, 28.000],
  ["M9", 201.480, 15.200],
  ["M9", 201.480, 21.600],
  ["M9", 201.480, 28.000],
  ["M9", 244.680, 15.200],
  ["M9", 244.680, 21.600],
  ["M9", 244.680, 28.000],
  ["M9", 287.880, 15.200],
  ["M9", 287.880, 21.600],
  ["M9", 287.880, 28.000],
  ["M9", 28.680, 58.400],
  ["M9", 28.680, 64.800],
  ["M9", 28.680, 71.200],
  ["M9", 71.880, 58.400],
  ["M9", 71.880, 64.800],
  ["M9", 71.880, 71.200],
  ["M9", 115.080, 58.400],
  ["M9", 115.080, 64.800],
  ["M9", 115.080, 71.200],
  ["M9", 158.280, 58.400],
  ["M9", 158.280, 64.800],
  ["M9", 158.280, 71.200],
  ["M9", 201.480, 58.400],
  ["M9", 201.480, 64.800],
  ["M9", 201.480, 71.200],
  ["M9", 244.680, 58.400],
  ["M9", 244.680, 64.800],
  ["M9", 244.680, 71.200],
  ["M9", 287.880, 58.400],
  ["M9", 287.880, 64.800],
  ["M9", 287.880, 71.200],
  ["M9", 28.680, 101.600],
  ["M9", 28.680, 108.000],
  ["M9", 28.680, 114.400],
  ["M9", 71.880, 101.600],
  ["M9", 71.880, 108.000],
  ["M9", 71.880, 114.400],
  ["M9", 115.080, 101.600],
  ["M9", 115.080, 108.000],
  ["M9", 115.080, 114.400],
  ["M9", 158.280, 101.600],
  ["M9", 158.280, 108.000],
  ["M9", 158.280, 114.400],
  ["M9", 201.480, 101.600],
  ["M9", 201.480, 108.000],
  ["M9", 201.480, 114.400],
  ["M9", 244.680, 101.600],
  ["M9", 244.680, 108.000],
  ["M9", 244.680, 114.400],
  ["M9", 287.880, 101.600],
  ["M9", 287.880, 108.000],
  ["M9", 287.880, 114.400],
  ["M9", 28.680, 144.800],
  ["M9", 28.680, 151.200],
  ["M9", 28.680, 157.600],
  ["M9", 71.880, 144.800],
  ["M9", 71.880, 151.200],
  ["M9", 71.880, 157.600],
  ["M9", 115.080, 144.800],
  ["M9", 115.080, 151.200],
  ["M9", 115.080, 157.600],
  ["M9", 158.280, 144.800],
  ["M9", 158.280, 151.200],
  ["M9", 158.280, 157.600],
  ["M9", 201.480, 144.800],
  ["M9", 201.480, 151.200],
  ["M9", 201.480, 157.600],
  ["M9", 244.680, 144.800],
  ["M9", 244.680, 151.200],
  ["M9", 244.680, 157.600],
  ["M9", 287.880, 144.800],
  ["M9", 287.880, 151.200],
  ["M9", 287.880, 157.600],
  ["M9", 28.680, 188.000],
  ["M9", 28.680, 194.400],
  ["M9", 28.680, 200.800],
  ["M9", 71.880, 188.000],
  ["M9", 71.880, 194.400],
  ["M9", 71.880, 200.800],
  ["M9", 115.080, 188.000],
  ["M9", 115.080, 194.400],
  ["M9", 115.080, 200.800],
  ["M9", 158.280, 188.000],
  ["M9", 158.280, 194.400],
  ["M9", 158.280, 200.800],
  ["M9", 201.480, 188.000],
  ["M9", 201.480, 194.400],
  ["M9", 201.480, 200.800],
  ["M9", 244.680, 188.000],
  ["M9", 244.680, 194.400],
  ["M9", 244.680, 200.800],
  ["M9", 287.880, 188.000],
  ["M9", 287.880, 194.400],
  ["M9", 287.880, 200.800],
  ["M9", 28.680, 231.200],
  ["M9", 28.680, 237.600],
  ["M9", 28.680, 244.000],
  ["M9", 71.880, 231.200],
  ["M9", 71.880, 237.600],
  ["M9", 71.880, 244.000],
  ["M9", 115.080, 231.200],
  ["M9", 115.080, 237.600],
  ["M9", 115.080, 244.000],
  ["M9", 158.280, 231.200],
  ["M9", 158.280, 237.600],
  ["M9", 158.280, 244.000],
  ["M9", 201.480, 231.200],
  ["M9", 201.480, 237.600],
  ["M9", 201.480, 244.000],
  ["M9", 244.680, 231.200],
  ["M9", 244.680, 237.600],
  ["M9", 244.680, 244.000],
  ["M9", 287.880, 231.200],
  ["M9", 287.880, 237.600],
  ["M9", 287.880, 244.000],
  ["M9", 28.680, 274.400],
  ["M9", 28.680, 280.800],
  ["M9", 28.680, 287.200],
  ["M9", 71.880, 274.400],
  ["M9", 71.880, 280.800],
  ["M9", 71.880, 287.200],
  ["M9", 115.080, 274.400],
  ["M9", 115.080, 280.800],
  ["M9", 115.080, 287.200],
  ["M9", 158.280, 274.400],
  ["M9", 158.280, 280.800],
  ["M9", 158.280, 287.200],
  ["M9", 201.480, 274.400],
  ["M9", 201.480, 280.800],
  ["M9", 201.480, 287.200],
  ["M9", 244.680, 274.400],
  ["M9", 244.680, 280.800],
  ["M9", 244.680, 287.200],
  ["M9", 287.880, 274.400],
  ["M9", 287.880, 280.800],
  ["M9", 287.880, 287.200],
  ["M9", 28.680, 317.600],
  ["M9", 28.680, 324.000],
  ["M9", 28.680, 330.400],
  ["M9", 71.880, 317.600],
  ["M9", 71.880, 324.000],
  ["M9", 71.880, 330.400],
  ["M9", 115.080, 317.600],
  ["M9", 115.080, 324.000],
  ["M9", 115.080, 330.400],
  ["M9", 158.280, 317.600],
  ["M9", 158.280, 324.000],
  ["M9", 158.280, 330.400],
  ["M9", 201.480, 317.600],
  ["M9", 201.480, 324.000],
  ["M9", 201.480, 330.400],
  ["M9", 244.680, 317.600],
  ["M9", 244.680, 324.000],
  ["M9", 244.680, 330.400],
  ["M9", 287.880, 317.600],
  ["M9", 287.880, 324.000],
  ["M9", 287.880, 330.400],
  ["M9", 28.680, 360.800],
  ["M9", 28.680, 367.200],
  ["M9", 28.680, 373.600],
  ["M9", 71.880, 360.800],
  ["M9", 71.880, 367.200],
  ["M9", 71.880, 373.600],
  ["M9", 115.080, 360.800],
  ["M9", 115.080, 367.200],
  ["M9", 115.080, 373.600],
  ["M9", 158.280, 360.800],
  ["M9", 158.280, 367.200],
  ["M9", 158.280, 373.600],
  ["M9", 201.480, 360.800],
  ["M9", 201.480, 367.200],
  ["M9", 201.480, 373.600],
  ["M9", 244.680, 360.800],
  ["M9", 244.680, 367.200],
  ["M9", 244.680, 373.600],
  ["M9", 287.880, 360.800],
  ["M9", 287.880, 367.200],
  ["M9", 287.880, 373.600],
  ["M9", 28.680, 404.000],
  ["M9", 28.680, 410.400],
  ["M9", 28.680, 416.800],
  ["M9", 71.880, 404.000],
  ["M9", 71.880, 410.400],
  ["M9", 71.880, 416.800],
  ["M9", 115.080, 404.000],
  ["M9", 115.080, 410.400],
  ["M9", 115.080, 416.800],
  ["M9", 158.280, 404.000],
  ["M9", 158.280, 410.400],
  ["M9", 158.280, 416.800],
  ["M9", 201.480, 404.000],
  ["M9", 201.480, 410.400],
  ["M9", 201.480, 416.800],
  ["M9", 244.680, 404.000],
  ["M9", 244.680, 410.400],
  ["M9", 244.680, 416.800],
  ["M9", 287.880, 404.000],
  ["M9", 287.880, 410.400],
  ["M9", 287.880, 416.800],
  ["M9", 28.680, 447.200],
  ["M9", 28.680, 453.600],
  ["M9", 28.680, 460.000],
  ["M9", 71.880, 447.200],
  ["M9", 71.880, 453.600],
  ["M9", 71.880, 460.000],
  ["M9", 115.080, 447.200],
  ["M9", 115.080, 453.600],
  ["M9", 115.080, 460.000],
  ["M9", 158.280, 447.200],
  ["M9", 158.280, 453.600],
  ["M9", 158.280, 460.000],
  ["M9", 201.480, 447.200],
  ["M9", 201.480, 453.600],
  ["M9", 201.480, 460.000],
  ["M9", 244.680, 447.200],
  ["M9", 244.680, 453.600],
  ["M9", 244.680, 460.000],
  ["M9", 287.880, 447.200],
  ["M9", 287.880, 453.600],
  ["M9", 287.880, 460.000],
  ["M9", 28.680, 490.400],
  ["M9", 28.680, 496.800],
  ["M9", 28.680, 503.200],
  ["M9", 71.880, 490.400],
  ["M9", 71.880, 496.800],
  ["M9", 71.880, 503.200],
  ["M9", 115.080, 490.400],
  ["M9", 115.080, 496.800],
  ["M9", 115.080, 503.200],
  ["M9", 158.280, 490.400],
  ["M9", 158.280, 496.800],
  ["M9", 158.280, 503.200],
  ["M9", 201.480, 490.400],
  ["M9", 201.480, 496.800],
  ["M9", 201.480, 503.200],
  ["M9", 244.680, 490.400],
  ["M9", 244.680, 496.800],
  ["M9", 244.680, 503.200],
  ["M9", 287.880, 490.400],
  ["M9", 287.880, 496.800],
  ["M9", 287.880, 503.200],
  ["M9", 28.680, 533.600],
  ["M9", 28.680, 540.000],
  ["M9", 28.680, 546.400],
  ["M9", 71.880, 533.600],
  ["M9", 71.880, 540.000],
  ["M9", 71.880, 546.400],
  ["M9", 115.080, 533.600],
  ["M9", 115.080, 540.000],
  ["M9", 115.080, 546.400],
  ["M9", 158.280, 533.600],
  ["M9", 158.280, 540.000],
  ["M9", 158.280, 546.400],
  ["M9", 201.480, 533.600],
  ["M9", 201.480, 540.000],
  ["M9", 201.480, 546.400],
  ["M9", 244.680, 533.600],
  ["M9", 244.680, 540.000],
  ["M9", 244.680, 546.400],
  ["M9", 287.880, 533.600],
  ["M9", 287.880, 540.000],
  ["M9", 287.880, 546.400],
  ["M9", 28.680, 576.800],
  ["M9", 28.680, 583.200],
  ["M9", 28.680, 589.600],
  ["M9", 71.880, 576.800],
  ["M9", 71.880, 583.200],
  ["M9", 71.880, 589.600],
  ["M9", 115.080, 576.800],
  ["M9", 115.080, 583.200],
  ["M9", 115.080, 589.600],
  ["M9", 158.280, 576.800],
  ["M9", 158.280, 583.200],
  ["M9", 158.280, 589.600],
  ["M9", 201.480, 576.800],
  ["M9", 201.480, 583.200],
  ["M9", 201.480, 589.600],
  ["M9", 244.680, 576.800],
  ["M9", 244.680, 583.200],
  ["M9", 244.680, 589.600],
  ["M9", 287.880, 576.800],
  ["M9", 287.880, 583.200],
  ["M9", 287.880, 589.600],
  ["M9", 28.680, 620.000],
  ["M9", 28.680, 626.400],
  ["M9", 28.680, 632.800],
  ["M9", 71.880, 620.000],
  ["M9", 71.880, 626.400],
  ["M9", 71.880, 632.800],
  ["M9", 115.080, 620.000],
  ["M9", 115.080, 626.400],
  ["M9", 115.080, 632.800],
  ["M9", 158.280, 620.000],
  ["M9", 158.280, 626.400],
  ["M9", 158.280, 632.800],
  ["M9", 201.480, 620.000],
  ["M9", 201.480, 626.400],
  ["M9", 201.480, 632.800],
  ["M9", 244.680, 620.000],
  ["M9", 244.680, 626.400],
  ["M9", 244.680, 632.800],
  ["M9", 287.880, 620.000],
  ["M9", 287.880, 626.400],
  ["M9", 287.880, 632.800],
  ["M9", 28.680, 663.200],
  ["M9", 28.680, 669.600],
  ["M9", 28.680, 676.000],
  ["M9", 71.880, 663.200],
  ["M9", 71.880, 669.600],
  ["M9", 71.880, 676.000],
  ["M9", 115.080, 663.200],
  ["M9", 115.080, 669.600],
  ["M9", 115.080, 676.000],
  ["M9", 158.280, 663.200],
  ["M9", 158.280, 669.600],
  ["M9", 158.280, 676.000],
  ["M9", 201.480, 663.200],
  ["M9", 201.480, 669.600],
  ["M9", 201.480, 676.000],
  ["M9", 244.680, 663.200],
  ["M9", 244.680, 669.600],
  ["M9", 244.680, 676.000],
  ["M9", 287.880, 663.200],
  ["M9", 287.880, 669.600],
  ["M9", 287.880, 676.000],
  ["M9", 28.680, 706.400],
  ["M9", 28.680, 712.800],
  ["M9", 28.680, 719.200],
  ["M9", 71.880, 706.400],
  ["M9", 71.880, 712.800],
  ["M9", 71.880, 719.200],
  ["M9", 115.080, 706.400],
  ["M9", 115.080, 712.800],
  ["M9", 115.080, 719.200],
  ["M9", 158.280, 706.400],
  ["M9", 158.280, 712.800],
  ["M9", 158.280, 719.200],
  ["M9", 201.480, 706.400],
  ["M9", 201.480, 712.800],
  ["M9", 201.480, 719.200],
  ["M9", 244.680, 706.400],
  ["M9", 244.680, 712.800],
  ["M9", 244.680, 719.200],
  ["M9", 287.880, 706.400],
  ["M9", 287.880, 712.800],
  ["M9", 287.880, 719.200]
]
sources.VSS = [
  ["M9", 48.280, 36.800],
  ["M9", 48.280, 43.200],
  ["M9", 48.280, 49.600],
  ["M9", 91.480, 36.800],
  ["M9", 91.480, 43.200],
  ["M9", 91.480, 49.600],
  ["M9", 134.680, 36.800],
  ["M9", 134.680, 43.200],
  ["M9", 134.680, 49.600],
  ["M9", 177.880, 36.800],
  ["M9", 177.880, 43.200],
  ["M9", 177.880, 49.600],
  ["M9", 221.080, 36.800],
  ["M9", 221.080, 43.200],
  ["M9", 221.080, 49.600],
  ["M9", 264.280, 36.800],
  ["M9", 264.280, 43.200],
  ["M9", 264.280, 49.600],
  ["M9", 48.280, 80.000],
  ["M9", 48.280, 86.400],
  ["M9", 48.280, 92.800],
  ["M9", 91.480, 80.000],
  ["M9", 91.480, 86.400],
  ["M9", 91.480, 92.800],
  ["M9", 134.680, 80.000],
  ["M9", 134.680, 86.400],
  ["M9", 134.680, 92.800],
  ["M9", 177.880, 80.000],
  ["M9", 177.880, 86.400],
  ["M9", 177.880, 92.800],
  ["M9", 221.080, 80.000],
  ["M9", 221.080, 86.400],
  ["M9", 221.080, 92.800],
  ["M9", 264.280, 80.000],
  ["M9", 264.280, 86.400],
  ["M9", 264.280, 92.800],
  ["M9", 48.280, 123.200],
  ["M9", 48.280, 129.600],
  ["M9", 48.280, 136.000],
  ["M9", 91.480, 123.200],
  ["M9", 91.480, 129.600],
  ["M9", 91.480, 136.000],
  ["M9", 134.680, 123.200],
  ["M9", 134.680, 129.600],
  ["M9", 134.680, 136.000],
  ["M9", 177.880, 123.200],
  ["M9", 177.880, 129.600],
  ["M9", 177.880, 136.000],
  ["M9", 221.080, 123.200],
  ["M9", 221.080, 129.600],
  ["M9", 221.080, 136.000],
  ["M9", 264.280, 123.200],
  ["M9", 264.280, 129.600],
  ["M9", 264.280, 136.000],
  ["M9", 48.280, 166.400],
  ["M9", 48.280, 172.800],
  ["M9", 48.280, 179.200],
  ["M9", 91.480, 166.400],
  ["M9", 91.480, 172.800],
  ["M9", 91.480, 179.200],
  ["M9", 134.680, 166.400],
  ["M9", 134.680, 172.800],
  ["M9", 134.680, 179.200],
  ["M9", 177.880, 166.400],
  ["M9", 177.880, 172.800],
  ["M9", 177.880, 179.200],
  ["M9", 221.080, 166.400],
  ["M9", 221.080, 172.800],
  ["M9", 221.080, 179.200],
  ["M9", 264.280, 166.400],
  ["M9", 264.280, 172.800],
  ["M9", 264.280, 179.200],
  ["M9", 48.280, 209.600],
  ["M9", 48.280, 216.000],
  ["M9", 48.280, 222.400],
  ["M9", 91.480, 209.600],
  ["M9", 91.480, 216.000],
  ["M9", 91.480, 222.400],
  ["M9", 134.680, 209.600],
  ["M9", 134.680, 216.000],
  ["M9", 134.680, 222.400],
  ["M9", 177.880, 209.600],
  ["M9", 177.880, 216.000],
  ["M9", 177.880, 222.400],
  ["M9", 221.080, 209.600],
  ["M9", 221.080, 216.000],
  ["M9", 221.080, 222.400],
  ["M9", 264.280, 209.600],
  ["M9", 264.280, 216.000],
  ["M9", 264.280, 222.400],
  ["M9", 48.280, 252.800],
  ["M9", 48.280, 259.200],
  ["M9", 48.280, 265.600],
  ["M9", 91.480, 252.800],
  ["M9", 91.480, 259.200],
  ["M9", 91.480, 265.600],
  ["M9", 134.680, 252.800],
  ["M9", 134.680, 259.200],
  ["M9", 134.680, 265.600],
  ["M9", 177.880, 252.800],
  ["M9", 177.880, 259.200],
  ["M9", 177.880, 265.600],
  ["M9", 221.080, 252.800],
  ["M9", 221.080, 259.200],
  ["M9", 221.080, 265.600],
  ["M9", 264.280, 252.800],
  ["M9", 264.280, 259.200],
  ["M9", 264.280, 265.600],
  ["M9", 48.280, 296.000],
  ["M9", 48.280, 302.400],
  ["M9", 48.280, 308.800],
  ["M9", 91.480, 296.000],
  ["M9", 91.480, 302.400],
  ["M9", 91.480, 308.800],
  ["M9", 134.680, 296.000],
  ["M9", 134.680, 302.400],
  ["M9", 134.680, 308.800],
  ["M9", 177.880, 296.000],
  ["M9", 177.880, 302.400],
  ["M9", 177.880, 308.800],
  ["M9", 221.080, 296.000],
  ["M9", 221.080, 302.400],
  ["M9", 221.080, 308.800],
  ["M9", 264.280, 296.000],
  ["M9", 264.280, 302.400],
  ["M9", 264.280, 308.800],
  ["M9", 48.280, 339.200],
  ["M9", 48.280, 345.600],
  ["M9", 48.280, 352.000],
  ["M9", 91.480, 339.200],
  ["M9", 91.480, 345.600],
  ["M9", 91.480, 352.000],
  ["M9", 134.680, 339.200],
  ["M9", 134.680, 345.600],
  ["M9", 134.680, 352.000],
  ["M9", 177.880, 339.200],
  ["M9", 177.880, 345.600],
  ["M9", 177.880, 352.000],
  ["M9", 221.080, 339.200],
  ["M9", 221.080, 345.600],
  ["M9", 221.080, 352.000],
  ["M9", 264.280, 339.200],
  ["M9", 264.280, 345.600],
  ["M9", 264.280, 352.000],
  ["M9", 48.280, 382.400],
  ["M9", 48.280, 388.800],
  ["M9", 48.280, 395.200],
  ["M9", 91.480, 382.400],
  ["M9", 91.480, 388.800],
  ["M9", 91.480, 395.200],
  ["M9", 134.680, 382.400],
  ["M9", 134.680, 388.800],
  ["M9", 134.680, 395.200],
  ["M9", 177.880, 382.400],
  ["M9", 177.880, 388.800],
  ["M9", 177.880, 395.200],
  ["M9", 221.080, 382.400],
  ["M9", 221.080, 388.800],
  ["M9", 221.080, 395.200],
  ["M9", 264.280, 382.400],
  ["M9", 264.280, 388.800],
  ["M9", 264.280, 395.200],
  ["M9", 48.280, 425.600],
  ["M9", 48.280, 432.000],
  ["M9", 48.280, 438.400],
  ["M9", 91.480, 425.600],
  ["M9", 91.480, 432.000],
  ["M9", 91.480, 438.400],
  ["M9", 134.680, 425.600],
  ["M9", 134.680, 432.000],
  ["M9", 134.680, 438.400],
  ["M9", 177.880, 425.600],
  ["M9", 177.880, 432.000],
  ["M9", 177.880, 438.400],
  ["M9", 221.080, 425.600],
  ["M9", 221.080, 432.000],
  ["M9", 221.080, 438.400],
  ["M9", 264.280, 425.600],
  ["M9", 264.280, 432.000],
  ["M9", 264.280, 438.400],
  ["M9", 48.280, 468.800],
  ["M9", 48.280, 475.200],
  ["M9", 48.280, 481.600],
  ["M9", 91.480, 468.800],
  ["M9", 91.480, 475.200],
  ["M9", 91.480, 481.600],
  ["M9", 134.680, 468.800],
  ["M9", 134.680, 475.200],
  ["M9", 134.680, 481.600],
  ["M9", 177.880, 468.800],
  ["M9", 177.880, 475.200],
  ["M9", 177.880, 481.600],
  ["M9", 221.080, 468.800],
  ["M9", 221.080, 475.200],
  ["M9", 221.080, 481.600],
  ["M9", 264.280, 468.800],
  ["M9", 264.280, 475.200],
  ["M9", 264.280, 481.600],
  ["M9", 48.280, 512.000],
  ["M9", 48.280, 518.400],
  ["M9", 48.280, 524.800],
  ["M9", 91.480, 512.000],
  ["M9", 91.480, 518.400],
  ["M9", 91.480, 524.800],
  ["M9", 134.680, 512.000],
  ["M9", 134.680, 518.400],
  ["M9", 134.680, 524.800],
  ["M9", 177.880, 512.000],
  ["M9", 177.880, 518.400],
  ["M9", 177.880, 524.800],
  ["M9", 221.080, 512.000],
  ["M9", 221.080, 518.400],
  ["M9", 221.080, 524.800],
  ["M9", 264.280, 512.000],
  ["M9", 264.280, 518.400],
  ["M9", 264.280, 524.800],
  ["M9", 48.280, 555.200],
  ["M9", 48.280, 561.600],
  ["M9", 48.280, 568.000],
  ["M9", 91.480, 555.200],
  ["M9", 91.480, 561.600],
  ["M9", 91.480, 568.000],
  ["M9", 134.680, 555.200],
  ["M9", 134.680, 561.600],
  ["M9", 134.680, 568.000],
  ["M9", 177.880, 555.200],
  ["M9", 177.880, 561.600],
  ["M9", 177.880, 568.000],
  ["M9", 221.080, 555.200],
  ["M9", 221.080, 561.600],
  ["M9", 221.080, 568.000],
  ["M9", 264.280, 555.200],
  ["M9", 264.280, 561.600],
  ["M9", 264.280, 568.000],
  ["M9", 48.280, 598.400],
  ["M9", 48.280, 604.800],
  ["M9", 48.280, 611.200],
  ["M9", 91.480, 598.400],
  ["M9", 91.480, 604.800],
  ["M9", 91.480, 611.200],
  ["M9", 134.680, 598.400],
  ["M9", 134.680, 604.800],
  ["M9", 134.680, 611.200],
  ["M9", 177.880, 598.400],
  ["M9", 177.880, 604.800],
  ["M9", 177.880, 611.200],
  ["M9", 221.080, 598.400],
  ["M9", 221.080, 604.800],
  ["M9", 221.080, 611.200],
  ["M9", 264.280, 598.400],
  ["M9", 264.280, 604.800],
  ["M9", 264.280, 611.200],
  ["M9", 48.280, 641.600],
  ["M9", 48.280, 648.000],
  ["M9", 48.280, 654.400],
  ["M9", 91.480, 641.600],
  ["M9", 91.480, 648.000],
  ["M9", 91.480, 654.400],
  ["M9", 134.680, 641.600],
  ["M9", 134.680, 648.000],
  ["M9", 134.680, 654.400],
  ["M9", 177.880, 641.600],
  ["M9", 177.880, 648.000],
  ["M9", 177.880, 654.400],
  ["M9", 221.080, 641.600],
  ["M9", 221.080, 648.000],
  ["M9", 221.080, 654.400],
  ["M9", 264.280, 641.600],
  ["M9", 264.280, 648.000],
  ["M9", 264.280, 654.400],
  ["M9", 48.280, 684.800],
  ["M9", 48.280, 691.200],
  ["M9", 48.280, 697.600],
  ["M9", 91.480, 684.800],
  ["M9", 91.480, 691.200],
  ["M9", 91.480, 697.600],
  ["M9", 134.680, 684.800],
  ["M9", 134.680, 691.200],
  ["M9", 134.680, 697.600],
  ["M9", 177.880, 684.800],
  ["M9", 177.880, 691.200],
  ["M9", 177.880, 697.600],
  ["M9", 221.080, 684.800],
  ["M9", 221.080, 691.200],
  ["M9", 221.080, 697.600],
  ["M9", 264.280, 684.800],
  ["M9", 264.280, 691.200],
  ["M9", 264.280, 697.600]
]

[[mode]]
name = "func"
sdc = ["constraints/pcc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in use both scan controls are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) between the partitions' segments of a scan chain, after partition 7 and where the top's own segment changes clock branch"

# Crossings of the top's reset distribution and its own ring node, as the
# specification's Resets and Ring node sections describe them

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_distribution.u_core_reset_sync.first_stage", "u_reset_distribution.u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset pin, asserted at once and released through the two-stage u_core_reset_sync; scan_mode bypasses it in shift"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_reset_distribution.u_ring_reset_sync.first_stage", "u_reset_distribution.u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "the ring reset pin, asserted at once and released through the two-stage u_ring_reset_sync; scan_mode bypasses it in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_ring_node.u_request_sync.first_stage"]
reason = "the ring side's request toggle, into the core domain through the two-stage u_ring_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.first_stage"]
reason = "the core side's acknowledge, back into clk_ring through the two-stage u_ring_node.u_acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_distribution.top_core_reset_n"]
reason = "the registered core reset, seen on the ring side only through the two-stage u_ring_node.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_write", "u_ring_node.frame_address", "u_ring_node.frame_data"]
to = ["u_ring_node.reg_write", "u_ring_node.reg_address", "u_ring_node.reg_write_data"]
reason = "the frame is held on the ring side while the request is high; the core captures it only once u_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_status", "u_ring_node.core_read_data"]
to = ["u_ring_node.frame_status", "u_ring_node.frame_data"]
reason = "the answer is held on the core side while the acknowledge is high; the ring side captures it only once u_acknowledge_sync shows the acknowledge"

# The hardened partition, as the partition's flow writes it, one timing
# view a corner
[[macro]]
name = "pcc_partition"
lef = "build/flow/views_top/base/pcc_partition.lef"
gds = "build/flow/results/asap7/pcc_partition/base/6_final.gds"
lib = { slow = "$partition_views/pcc_partition_slow.lib", typical = "$partition_views/pcc_partition_typical.lib", fast = "$partition_views/pcc_partition_fast.lib" }

# Budgets in the modes that the locked port table leaves out, with the same
# figures as in its own mode, so that every port has a driver, a load and a
# budget in each mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "hit_in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ttc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "hit_out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lumi_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ro_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
