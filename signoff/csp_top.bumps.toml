# modelled bump positions of csp_top, as sign-off's feed points
# written by scripts/bumps.py from csp_top/6_final.odb: bumps on a 50 um grid from
# (20, 32.5) um, VDD where column plus row is even and VSS where it is odd, each fed
# at the nearest M9 strap of its net
[power]
sources.VDD = [["M9", 16.180, 32.500], ["M9", 124.180, 32.500], ["M9", 221.380, 32.500], ["M9", 318.580, 32.500], ["M9", 415.780, 32.500], ["M9", 523.780, 32.500], ["M9", 620.980, 32.500], ["M9", 70.180, 82.500], ["M9", 167.380, 82.500], ["M9", 275.380, 82.500], ["M9", 372.580, 82.500], ["M9", 469.780, 82.500], ["M9", 566.980, 82.500], ["M9", 674.980, 82.500], ["M9", 16.180, 132.500], ["M9", 124.180, 132.500], ["M9", 221.380, 132.500], ["M9", 318.580, 132.500], ["M9", 415.780, 132.500], ["M9", 523.780, 132.500], ["M9", 620.980, 132.500], ["M9", 70.180, 182.500], ["M9", 167.380, 182.500], ["M9", 275.380, 182.500], ["M9", 372.580, 182.500], ["M9", 469.780, 182.500], ["M9", 566.980, 182.500], ["M9", 674.980, 182.500], ["M9", 16.180, 232.500], ["M9", 124.180, 232.500], ["M9", 221.380, 232.500], ["M9", 318.580, 232.500], ["M9", 415.780, 232.500], ["M9", 523.780, 232.500], ["M9", 620.980, 232.500], ["M9", 70.180, 282.500], ["M9", 167.380, 282.500], ["M9", 275.380, 282.500], ["M9", 372.580, 282.500], ["M9", 469.780, 282.500], ["M9", 566.980, 282.500], ["M9", 674.980, 282.500], ["M9", 16.180, 332.500], ["M9", 124.180, 332.500], ["M9", 221.380, 332.500], ["M9", 318.580, 332.500], ["M9", 415.780, 332.500], ["M9", 523.780, 332.500], ["M9", 620.980, 332.500], ["M9", 70.180, 382.500], ["M9", 167.380, 382.500], ["M9", 275.380, 382.500], ["M9", 372.580, 382.500], ["M9", 469.780, 382.500], ["M9", 566.980, 382.500], ["M9", 674.980, 382.500]]
sources.VSS = [["M9", 68.580, 32.500], ["M9", 165.780, 32.500], ["M9", 273.780, 32.500], ["M9", 370.980, 32.500], ["M9", 468.180, 32.500], ["M9", 565.380, 32.500], ["M9", 673.380, 32.500], ["M9", 25.380, 82.500], ["M9", 122.580, 82.500], ["M9", 219.780, 82.500], ["M9", 316.980, 82.500], ["M9", 424.980, 82.500], ["M9", 522.180, 82.500], ["M9", 619.380, 82.500], ["M9", 68.580, 132.500], ["M9", 165.780, 132.500], ["M9", 273.780, 132.500], ["M9", 370.980, 132.500], ["M9", 468.180, 132.500], ["M9", 565.380, 132.500], ["M9", 673.380, 132.500], ["M9", 25.380, 182.500], ["M9", 122.580, 182.500], ["M9", 219.780, 182.500], ["M9", 316.980, 182.500], ["M9", 424.980, 182.500], ["M9", 522.180, 182.500], ["M9", 619.380, 182.500], ["M9", 68.580, 232.500], ["M9", 165.780, 232.500], ["M9", 273.780, 232.500], ["M9", 370.980, 232.500], ["M9", 468.180, 232.500], ["M9", 565.380, 232.500], ["M9", 673.380, 232.500], ["M9", 25.380, 282.500], ["M9", 122.580, 282.500], ["M9", 219.780, 282.500], ["M9", 316.980, 282.500], ["M9", 424.980, 282.500], ["M9", 522.180, 282.500], ["M9", 619.380, 282.500], ["M9", 68.580, 332.500], ["M9", 165.780, 332.500], ["M9", 273.780, 332.500], ["M9", 370.980, 332.500], ["M9", 468.180, 332.500], ["M9", 565.380, 332.500], ["M9", 673.380, 332.500], ["M9", 25.380, 382.500], ["M9", 122.580, 382.500], ["M9", 219.780, 382.500], ["M9", 316.980, 382.500], ["M9", 424.980, 382.500], ["M9", 522.180, 382.500], ["M9", 619.380, 382.500]]
