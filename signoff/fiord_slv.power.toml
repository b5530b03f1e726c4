# Bump feed points of the top, written by scripts/power_sources.tcl from the top's database; do not edit
[power]
sources.VDD = [["M9", 17.500, 25.000], ["M9", 17.500, 75.000], ["M9", 17.500, 125.000], ["M9", 17.500, 175.000], ["M9", 17.500, 225.000], ["M9", 17.500, 275.000], ["M9", 17.500, 325.000], ["M9", 17.500, 375.000], ["M9", 17.500, 425.000], ["M9", 67.500, 25.000], ["M9", 67.500, 75.000], ["M9", 67.500, 125.000], ["M9", 67.500, 175.000], ["M9", 67.500, 225.000], ["M9", 67.500, 275.000], ["M9", 67.500, 325.000], ["M9", 67.500, 375.000], ["M9", 67.500, 425.000], ["M9", 117.500, 25.000], ["M9", 117.500, 75.000], ["M9", 117.500, 125.000], ["M9", 117.500, 175.000], ["M9", 117.500, 225.000], ["M9", 117.500, 275.000], ["M9", 117.500, 325.000], ["M9", 117.500, 375.000], ["M9", 117.500, 425.000], ["M9", 167.500, 25.000], ["M9", 167.500, 75.000], ["M9", 167.500, 125.000], ["M9", 167.500, 175.000], ["M9", 167.500, 225.000], ["M9", 167.500, 275.000], ["M9", 167.500, 325.000], ["M9", 167.500, 375.000], ["M9", 167.500, 425.000], ["M9", 217.500, 25.000], ["M9", 217.500, 75.000], ["M9", 217.500, 125.000], ["M9", 217.500, 175.000], ["M9", 217.500, 225.000], ["M9", 217.500, 275.000], ["M9", 217.500, 325.000], ["M9", 217.500, 375.000], ["M9", 217.500, 425.000], ["M9", 267.500, 25.000], ["M9", 267.500, 75.000], ["M9", 267.500, 125.000], ["M9", 267.500, 175.000], ["M9", 267.500, 225.000], ["M9", 267.500, 275.000], ["M9", 267.500, 325.000], ["M9", 267.500, 375.000], ["M9", 267.500, 425.000], ["M9", 317.500, 25.000], ["M9", 317.500, 75.000], ["M9", 317.500, 125.000], ["M9", 317.500, 175.000], ["M9", 317.500, 225.000], ["M9", 317.500, 275.000], ["M9", 317.500, 325.000], ["M9", 317.500, 375.000], ["M9", 317.500, 425.000], ["M9", 367.500, 25.000], ["M9", 367.500, 75.000], ["M9", 367.500, 125.000], ["M9", 367.500, 175.000], ["M9", 367.500, 225.000], ["M9", 367.500, 275.000], ["M9", 367.500, 325.000], ["M9", 367.500, 375.000], ["M9", 367.500, 425.000], ["M9", 417.500, 25.000], ["M9", 417.500, 75.000], ["M9", 417.500, 125.000], ["M9", 417.500, 175.000], ["M9", 417.500, 225.000], ["M9", 417.500, 275.000], ["M9", 417.500, 325.000], ["M9", 417.500, 375.000], ["M9", 417.500, 425.000], ["M9", 467.500, 25.000], ["M9", 467.500, 75.000], ["M9", 467.500, 125.000], ["M9", 467.500, 175.000], ["M9", 467.500, 225.000], ["M9", 467.500, 275.000], ["M9", 467.500, 325.000], ["M9", 467.500, 375.000], ["M9", 467.500, 425.000]]
sources.VSS = [["M9", 30.000, 50.000], ["M9", 30.000, 100.000], ["M9", 30.000, 150.000], ["M9", 30.000, 200.000], ["M9", 30.000, 250.000], ["M9", 30.000, 300.000], ["M9", 30.000, 350.000], ["M9", 30.000, 400.000], ["M9", 30.000, 450.000], ["M9", 80.000, 50.000], ["M9", 80.000, 100.000], ["M9", 80.000, 150.000], ["M9", 80.000, 200.000], ["M9", 80.000, 250.000], ["M9", 80.000, 300.000], ["M9", 80.000, 350.000], ["M9", 80.000, 400.000], ["M9", 80.000, 450.000], ["M9", 130.000, 50.000], ["M9", 130.000, 100.000], ["M9", 130.000, 150.000], ["M9", 130.000, 200.000], ["M9", 130.000, 250.000], ["M9", 130.000, 300.000], ["M9", 130.000, 350.000], ["M9", 130.000, 400.000], ["M9", 130.000, 450.000], ["M9", 180.000, 50.000], ["M9", 180.000, 100.000], ["M9", 180.000, 150.000], ["M9", 180.000, 200.000], ["M9", 180.000, 250.000], ["M9", 180.000, 300.000], ["M9", 180.000, 350.000], ["M9", 180.000, 400.000], ["M9", 180.000, 450.000], ["M9", 230.000, 50.000], ["M9", 230.000, 100.000], ["M9", 230.000, 150.000], ["M9", 230.000, 200.000], ["M9", 230.000, 250.000], ["M9", 230.000, 300.000], ["M9", 230.000, 350.000], ["M9", 230.000, 400.000], ["M9", 230.000, 450.000], ["M9", 280.000, 50.000], ["M9", 280.000, 100.000], ["M9", 280.000, 150.000], ["M9", 280.000, 200.000], ["M9", 280.000, 250.000], ["M9", 280.000, 300.000], ["M9", 280.000, 350.000], ["M9", 280.000, 400.000], ["M9", 280.000, 450.000], ["M9", 330.000, 50.000], ["M9", 330.000, 100.000], ["M9", 330.000, 150.000], ["M9", 330.000, 200.000], ["M9", 330.000, 250.000], ["M9", 330.000, 300.000], ["M9", 330.000, 350.000], ["M9", 330.000, 400.000], ["M9", 330.000, 450.000], ["M9", 380.000, 50.000], ["M9", 380.000, 100.000], ["M9", 380.000, 150.000], ["M9", 380.000, 200.000], ["M9", 380.000, 250.000], ["M9", 380.000, 300.000], ["M9", 380.000, 350.000], ["M9", 380.000, 400.000], ["M9", 380.000, 450.000], ["M9", 430.000, 50.000], ["M9", 430.000, 100.000], ["M9", 430.000, 150.000], ["M9", 430.000, 200.000], ["M9", 430.000, 250.000], ["M9", 430.000, 300.000], ["M9", 430.000, 350.000], ["M9", 430.000, 400.000], ["M9", 430.000, 450.000], ["M9", 480.000, 50.000], ["M9", 480.000, 100.000], ["M9", 480.000, 150.000], ["M9", 480.000, 200.000], ["M9", 480.000, 250.000], ["M9", 480.000, 300.000], ["M9", 480.000, 350.000], ["M9", 480.000, 400.000], ["M9", 480.000, 450.000]]
