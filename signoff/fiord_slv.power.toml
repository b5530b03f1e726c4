# Bump feed points of the top, written by scripts/power_sources.tcl from the top's database; do not edit
[power]
sources.VDD = [["M9", 17.500, 19.000], ["M9", 17.500, 25.000], ["M9", 17.500, 31.000], ["M9", 17.500, 69.000], ["M9", 17.500, 75.000], ["M9", 17.500, 81.000], ["M9", 17.500, 119.000], ["M9", 17.500, 125.000], ["M9", 17.500, 131.000], ["M9", 17.500, 169.000], ["M9", 17.500, 175.000], ["M9", 17.500, 181.000], ["M9", 17.500, 219.000], ["M9", 17.500, 225.000], ["M9", 17.500, 231.000], ["M9", 17.500, 269.000], ["M9", 17.500, 275.000], ["M9", 17.500, 281.000], ["M9", 17.500, 319.000], ["M9", 17.500, 325.000], ["M9", 17.500, 331.000], ["M9", 17.500, 369.000], ["M9", 17.500, 375.000], ["M9", 17.500, 381.000], ["M9", 17.500, 419.000], ["M9", 17.500, 425.000], ["M9", 17.500, 431.000], ["M9", 67.500, 19.000], ["M9", 67.500, 25.000], ["M9", 67.500, 31.000], ["M9", 67.500, 69.000], ["M9", 67.500, 75.000], ["M9", 67.500, 81.000], ["M9", 67.500, 119.000], ["M9", 67.500, 125.000], ["M9", 67.500, 131.000], ["M9", 67.500, 169.000], ["M9", 67.500, 175.000], ["M9", 67.500, 181.000], ["M9", 67.500, 219.000], ["M9", 67.500, 225.000], ["M9", 67.500, 231.000], ["M9", 67.500, 269.000], ["M9", 67.500, 275.000], ["M9", 67.500, 281.000], ["M9", 67.500, 319.000], ["M9", 67.500, 325.000], ["M9", 67.500, 331.000], ["M9", 67.500, 369.000], ["M9", 67.500, 375.000], ["M9", 67.500, 381.000], ["M9", 67.500, 419.000], ["M9", 67.500, 425.000], ["M9", 67.500, 431.000], ["M9", 117.500, 19.000], ["M9", 117.500, 25.000], ["M9", 117.500, 31.000], ["M9", 117.500, 69.000], ["M9", 117.500, 75.000], ["M9", 117.500, 81.000], ["M9", 117.500, 119.000], ["M9", 117.500, 125.000], ["M9", 117.500, 131.000], ["M9", 117.500, 169.000], ["M9", 117.500, 175.000], ["M9", 117.500, 181.000], ["M9", 117.500, 219.000], ["M9", 117.500, 225.000], ["M9", 117.500, 231.000], ["M9", 117.500, 269.000], ["M9", 117.500, 275.000], ["M9", 117.500, 281.000], ["M9", 117.500, 319.000], ["M9", 117.500, 325.000], ["M9", 117.500, 331.000], ["M9", 117.500, 369.000], ["M9", 117.500, 375.000], ["M9", 117.500, 381.000], ["M9", 117.500, 419.000], ["M9", 117.500, 425.000], ["M9", 117.500, 431.000], ["M9", 167.500, 19.000], ["M9", 167.500, 25.000], ["M9", 167.500, 31.000], ["M9", 167.500, 69.000], ["M9", 167.500, 75.000], ["M9", 167.500, 81.000], ["M9", 167.500, 119.000], ["M9", 167.500, 125.000], ["M9", 167.500, 131.000], ["M9", 167.500, 169.000], ["M9", 167.500, 175.000], ["M9", 167.500, 181.000], ["M9", 167.500, 219.000], ["M9", 167.500, 225.000], ["M9", 167.500, 231.000], ["M9", 167.500, 269.000], ["M9", 167.500, 275.000], ["M9", 167.500, 281.000], ["M9", 167.500, 319.000], ["M9", 167.500, 325.000], ["M9", 167.500, 331.000], ["M9", 167.500, 369.000], ["M9", 167.500, 375.000], ["M9", 167.500, 381.000], ["M9", 167.500, 419.000], ["M9", 167.500, 425.000], ["M9", 167.500, 431.000], ["M9", 217.500, 19.000], ["M9", 217.500, 25.000], ["M9", 217.500, 31.000], ["M9", 217.500, 69.000], ["M9", 217.500, 75.000], ["M9", 217.500, 81.000], ["M9", 217.500, 119.000], ["M9", 217.500, 125.000], ["M9", 217.500, 131.000], ["M9", 217.500, 169.000], ["M9", 217.500, 175.000], ["M9", 217.500, 181.000], ["M9", 217.500, 219.000], ["M9", 217.500, 225.000], ["M9", 217.500, 231.000], ["M9", 217.500, 269.000], ["M9", 217.500, 275.000], ["M9", 217.500, 281.000], ["M9", 217.500, 319.000], ["M9", 217.500, 325.000], ["M9", 217.500, 331.000], ["M9", 217.500, 369.000], ["M9", 217.500, 375.000], ["M9", 217.500, 381.000], ["M9", 217.500, 419.000], ["M9", 217.500, 425.000], ["M9", 217.500, 431.000], ["M9", 267.500, 19.000], ["M9", 267.500, 25.000], ["M9", 267.500, 31.000], ["M9", 267.500, 69.000], ["M9", 267.500, 75.000], ["M9", 267.500, 81.000], ["M9", 267.500, 119.000], ["M9", 267.500, 125.000], ["M9", 267.500, 131.000], ["M9", 267.500, 169.000], ["M9", 267.500, 175.000], ["M9", 267.500, 181.000], ["M9", 267.500, 219.000], ["M9", 267.500, 225.000], ["M9", 267.500, 231.000], ["M9", 267.500, 269.000], ["M9", 267.500, 275.000], ["M9", 267.500, 281.000], ["M9", 267.500, 319.000], ["M9", 267.500, 325.000], ["M9", 267.500, 331.000], ["M9", 267.500, 369.000], ["M9", 267.500, 375.000], ["M9", 267.500, 381.000], ["M9", 267.500, 419.000], ["M9", 267.500, 425.000], ["M9", 267.500, 431.000], ["M9", 317.500, 19.000], ["M9", 317.500, 25.000], ["M9", 317.500, 31.000], ["M9", 317.500, 69.000], ["M9", 317.500, 75.000], ["M9", 317.500, 81.000], ["M9", 317.500, 119.000], ["M9", 317.500, 125.000], ["M9", 317.500, 131.000], ["M9", 317.500, 169.000], ["M9", 317.500, 175.000], ["M9", 317.500, 181.000], ["M9", 317.500, 219.000], ["M9", 317.500, 225.000], ["M9", 317.500, 231.000], ["M9", 317.500, 269.000], ["M9", 317.500, 275.000], ["M9", 317.500, 281.000], ["M9", 317.500, 319.000], ["M9", 317.500, 325.000], ["M9", 317.500, 331.000], ["M9", 317.500, 369.000], ["M9", 317.500, 375.000], ["M9", 317.500, 381.000], ["M9", 317.500, 419.000], ["M9", 317.500, 425.000], ["M9", 317.500, 431.000], ["M9", 367.500, 19.000], ["M9", 367.500, 25.000], ["M9", 367.500, 31.000], ["M9", 367.500, 69.000], ["M9", 367.500, 75.000], ["M9", 367.500, 81.000], ["M9", 367.500, 119.000], ["M9", 367.500, 125.000], ["M9", 367.500, 131.000], ["M9", 367.500, 169.000], ["M9", 367.500, 175.000], ["M9", 367.500, 181.000], ["M9", 367.500, 219.000], ["M9", 367.500, 225.000], ["M9", 367.500, 231.000], ["M9", 367.500, 269.000], ["M9", 367.500, 275.000], ["M9", 367.500, 281.000], ["M9", 367.500, 319.000], ["M9", 367.500, 325.000], ["M9", 367.500, 331.000], ["M9", 367.500, 369.000], ["M9", 367.500, 375.000], ["M9", 367.500, 381.000], ["M9", 367.500, 419.000], ["M9", 367.500, 425.000], ["M9", 367.500, 431.000], ["M9", 417.500, 19.000], ["M9", 417.500, 25.000], ["M9", 417.500, 31.000], ["M9", 417.500, 69.000], ["M9", 417.500, 75.000], ["M9", 417.500, 81.000], ["M9", 417.500, 119.000], ["M9", 417.500, 125.000], ["M9", 417.500, 131.000], ["M9", 417.500, 169.000], ["M9", 417.500, 175.000], ["M9", 417.500, 181.000], ["M9", 417.500, 219.000], ["M9", 417.500, 225.000], ["M9", 417.500, 231.000], ["M9", 417.500, 269.000], ["M9", 417.500, 275.000], ["M9", 417.500, 281.000], ["M9", 417.500, 319.000], ["M9", 417.500, 325.000], ["M9", 417.500, 331.000], ["M9", 417.500, 369.000], ["M9", 417.500, 375.000], ["M9", 417.500, 381.000], ["M9", 417.500, 419.000], ["M9", 417.500, 425.000], ["M9", 417.500, 431.000], ["M9", 467.500, 19.000], ["M9", 467.500, 25.000], ["M9", 467.500, 31.000], ["M9", 467.500, 69.000], ["M9", 467.500, 75.000], ["M9", 467.500, 81.000], ["M9", 467.500, 119.000], ["M9", 467.500, 125.000], ["M9", 467.500, 131.000], ["M9", 467.500, 169.000], ["M9", 467.500, 175.000], ["M9", 467.500, 181.000], ["M9", 467.500, 219.000], ["M9", 467.500, 225.000], ["M9", 467.500, 231.000], ["M9", 467.500, 269.000], ["M9", 467.500, 275.000], ["M9", 467.500, 281.000], ["M9", 467.500, 319.000], ["M9", 467.500, 325.000], ["M9", 467.500, 331.000], ["M9", 467.500, 369.000], ["M9", 467.500, 375.000], ["M9", 467.500, 381.000], ["M9", 467.500, 419.000], ["M9", 467.500, 425.000], ["M9", 467.500, 431.000]]
sources.VSS = [["M9", 30.000, 44.000], ["M9", 30.000, 50.000], ["M9", 30.000, 56.000], ["M9", 30.000, 94.000], ["M9", 30.000, 100.000], ["M9", 30.000, 106.000], ["M9", 30.000, 144.000], ["M9", 30.000, 150.000], ["M9", 30.000, 156.000], ["M9", 30.000, 194.000], ["M9", 30.000, 200.000], ["M9", 30.000, 206.000], ["M9", 30.000, 244.000], ["M9", 30.000, 250.000], ["M9", 30.000, 256.000], ["M9", 30.000, 294.000], ["M9", 30.000, 300.000], ["M9", 30.000, 306.000], ["M9", 30.000, 344.000], ["M9", 30.000, 350.000], ["M9", 30.000, 356.000], ["M9", 30.000, 394.000], ["M9", 30.000, 400.000], ["M9", 30.000, 406.000], ["M9", 30.000, 444.000], ["M9", 30.000, 450.000], ["M9", 30.000, 456.000], ["M9", 80.000, 44.000], ["M9", 80.000, 50.000], ["M9", 80.000, 56.000], ["M9", 80.000, 94.000], ["M9", 80.000, 100.000], ["M9", 80.000, 106.000], ["M9", 80.000, 144.000], ["M9", 80.000, 150.000], ["M9", 80.000, 156.000], ["M9", 80.000, 194.000], ["M9", 80.000, 200.000], ["M9", 80.000, 206.000], ["M9", 80.000, 244.000], ["M9", 80.000, 250.000], ["M9", 80.000, 256.000], ["M9", 80.000, 294.000], ["M9", 80.000, 300.000], ["M9", 80.000, 306.000], ["M9", 80.000, 344.000], ["M9", 80.000, 350.000], ["M9", 80.000, 356.000], ["M9", 80.000, 394.000], ["M9", 80.000, 400.000], ["M9", 80.000, 406.000], ["M9", 80.000, 444.000], ["M9", 80.000, 450.000], ["M9", 80.000, 456.000], ["M9", 130.000, 44.000], ["M9", 130.000, 50.000], ["M9", 130.000, 56.000], ["M9", 130.000, 94.000], ["M9", 130.000, 100.000], ["M9", 130.000, 106.000], ["M9", 130.000, 144.000], ["M9", 130.000, 150.000], ["M9", 130.000, 156.000], ["M9", 130.000, 194.000], ["M9", 130.000, 200.000], ["M9", 130.000, 206.000], ["M9", 130.000, 244.000], ["M9", 130.000, 250.000], ["M9", 130.000, 256.000], ["M9", 130.000, 294.000], ["M9", 130.000, 300.000], ["M9", 130.000, 306.000], ["M9", 130.000, 344.000], ["M9", 130.000, 350.000], ["M9", 130.000, 356.000], ["M9", 130.000, 394.000], ["M9", 130.000, 400.000], ["M9", 130.000, 406.000], ["M9", 130.000, 444.000], ["M9", 130.000, 450.000], ["M9", 130.000, 456.000], ["M9", 180.000, 44.000], ["M9", 180.000, 50.000], ["M9", 180.000, 56.000], ["M9", 180.000, 94.000], ["M9", 180.000, 100.000], ["M9", 180.000, 106.000], ["M9", 180.000, 144.000], ["M9", 180.000, 150.000], ["M9", 180.000, 156.000], ["M9", 180.000, 194.000], ["M9", 180.000, 200.000], ["M9", 180.000, 206.000], ["M9", 180.000, 244.000], ["M9", 180.000, 250.000], ["M9", 180.000, 256.000], ["M9", 180.000, 294.000], ["M9", 180.000, 300.000], ["M9", 180.000, 306.000], ["M9", 180.000, 344.000], ["M9", 180.000, 350.000], ["M9", 180.000, 356.000], ["M9", 180.000, 394.000], ["M9", 180.000, 400.000], ["M9", 180.000, 406.000], ["M9", 180.000, 444.000], ["M9", 180.000, 450.000], ["M9", 180.000, 456.000], ["M9", 230.000, 44.000], ["M9", 230.000, 50.000], ["M9", 230.000, 56.000], ["M9", 230.000, 94.000], ["M9", 230.000, 100.000], ["M9", 230.000, 106.000], ["M9", 230.000, 144.000], ["M9", 230.000, 150.000], ["M9", 230.000, 156.000], ["M9", 230.000, 194.000], ["M9", 230.000, 200.000], ["M9", 230.000, 206.000], ["M9", 230.000, 244.000], ["M9", 230.000, 250.000], ["M9", 230.000, 256.000], ["M9", 230.000, 294.000], ["M9", 230.000, 300.000], ["M9", 230.000, 306.000], ["M9", 230.000, 344.000], ["M9", 230.000, 350.000], ["M9", 230.000, 356.000], ["M9", 230.000, 394.000], ["M9", 230.000, 400.000], ["M9", 230.000, 406.000], ["M9", 230.000, 444.000], ["M9", 230.000, 450.000], ["M9", 230.000, 456.000], ["M9", 280.000, 44.000], ["M9", 280.000, 50.000], ["M9", 280.000, 56.000], ["M9", 280.000, 94.000], ["M9", 280.000, 100.000], ["M9", 280.000, 106.000], ["M9", 280.000, 144.000], ["M9", 280.000, 150.000], ["M9", 280.000, 156.000], ["M9", 280.000, 194.000], ["M9", 280.000, 200.000], ["M9", 280.000, 206.000], ["M9", 280.000, 244.000], ["M9", 280.000, 250.000], ["M9", 280.000, 256.000], ["M9", 280.000, 294.000], ["M9", 280.000, 300.000], ["M9", 280.000, 306.000], ["M9", 280.000, 344.000], ["M9", 280.000, 350.000], ["M9", 280.000, 356.000], ["M9", 280.000, 394.000], ["M9", 280.000, 400.000], ["M9", 280.000, 406.000], ["M9", 280.000, 444.000], ["M9", 280.000, 450.000], ["M9", 280.000, 456.000], ["M9", 330.000, 44.000], ["M9", 330.000, 50.000], ["M9", 330.000, 56.000], ["M9", 330.000, 94.000], ["M9", 330.000, 100.000], ["M9", 330.000, 106.000], ["M9", 330.000, 144.000], ["M9", 330.000, 150.000], ["M9", 330.000, 156.000], ["M9", 330.000, 194.000], ["M9", 330.000, 200.000], ["M9", 330.000, 206.000], ["M9", 330.000, 244.000], ["M9", 330.000, 250.000], ["M9", 330.000, 256.000], ["M9", 330.000, 294.000], ["M9", 330.000, 300.000], ["M9", 330.000, 306.000], ["M9", 330.000, 344.000], ["M9", 330.000, 350.000], ["M9", 330.000, 356.000], ["M9", 330.000, 394.000], ["M9", 330.000, 400.000], ["M9", 330.000, 406.000], ["M9", 330.000, 444.000], ["M9", 330.000, 450.000], ["M9", 330.000, 456.000], ["M9", 380.000, 44.000], ["M9", 380.000, 50.000], ["M9", 380.000, 56.000], ["M9", 380.000, 94.000], ["M9", 380.000, 100.000], ["M9", 380.000, 106.000], ["M9", 380.000, 144.000], ["M9", 380.000, 150.000], ["M9", 380.000, 156.000], ["M9", 380.000, 194.000], ["M9", 380.000, 200.000], ["M9", 380.000, 206.000], ["M9", 380.000, 244.000], ["M9", 380.000, 250.000], ["M9", 380.000, 256.000], ["M9", 380.000, 294.000], ["M9", 380.000, 300.000], ["M9", 380.000, 306.000], ["M9", 380.000, 344.000], ["M9", 380.000, 350.000], ["M9", 380.000, 356.000], ["M9", 380.000, 394.000], ["M9", 380.000, 400.000], ["M9", 380.000, 406.000], ["M9", 380.000, 444.000], ["M9", 380.000, 450.000], ["M9", 380.000, 456.000], ["M9", 430.000, 44.000], ["M9", 430.000, 50.000], ["M9", 430.000, 56.000], ["M9", 430.000, 94.000], ["M9", 430.000, 100.000], ["M9", 430.000, 106.000], ["M9", 430.000, 144.000], ["M9", 430.000, 150.000], ["M9", 430.000, 156.000], ["M9", 430.000, 194.000], ["M9", 430.000, 200.000], ["M9", 430.000, 206.000], ["M9", 430.000, 244.000], ["M9", 430.000, 250.000], ["M9", 430.000, 256.000], ["M9", 430.000, 294.000], ["M9", 430.000, 300.000], ["M9", 430.000, 306.000], ["M9", 430.000, 344.000], ["M9", 430.000, 350.000], ["M9", 430.000, 356.000], ["M9", 430.000, 394.000], ["M9", 430.000, 400.000], ["M9", 430.000, 406.000], ["M9", 430.000, 444.000], ["M9", 430.000, 450.000], ["M9", 430.000, 456.000], ["M9", 480.000, 44.000], ["M9", 480.000, 50.000], ["M9", 480.000, 56.000], ["M9", 480.000, 94.000], ["M9", 480.000, 100.000], ["M9", 480.000, 106.000], ["M9", 480.000, 144.000], ["M9", 480.000, 150.000], ["M9", 480.000, 156.000], ["M9", 480.000, 194.000], ["M9", 480.000, 200.000], ["M9", 480.000, 206.000], ["M9", 480.000, 244.000], ["M9", 480.000, 250.000], ["M9", 480.000, 256.000], ["M9", 480.000, 294.000], ["M9", 480.000, 300.000], ["M9", 480.000, 306.000], ["M9", 480.000, 344.000], ["M9", 480.000, 350.000], ["M9", 480.000, 356.000], ["M9", 480.000, 394.000], ["M9", 480.000, 400.000], ["M9", 480.000, 406.000], ["M9", 480.000, 444.000], ["M9", 480.000, 450.000], ["M9", 480.000, 456.000]]
