# Bump feed points of the top, written by scripts/power_sources.tcl from the top's database; do not edit
[power]
sources.VDD = [["M9", 17.500, 19.000], ["M9", 17.500, 25.000], ["M9", 17.500, 31.000], ["M9", 22.000, 19.000], ["M9", 22.000, 25.000], ["M9", 22.000, 31.000], ["M9", 17.500, 69.000], ["M9", 17.500, 75.000], ["M9", 17.500, 81.000], ["M9", 22.000, 69.000], ["M9", 22.000, 75.000], ["M9", 22.000, 81.000], ["M9", 17.500, 119.000], ["M9", 17.500, 125.000], ["M9", 17.500, 131.000], ["M9", 22.000, 119.000], ["M9", 22.000, 125.000], ["M9", 22.000, 131.000], ["M9", 17.500, 169.000], ["M9", 17.500, 175.000], ["M9", 17.500, 181.000], ["M9", 22.000, 169.000], ["M9", 22.000, 175.000], ["M9", 22.000, 181.000], ["M9", 17.500, 219.000], ["M9", 17.500, 225.000], ["M9", 17.500, 231.000], ["M9", 22.000, 219.000], ["M9", 22.000, 225.000], ["M9", 22.000, 231.000], ["M9", 17.500, 269.000], ["M9", 17.500, 275.000], ["M9", 17.500, 281.000], ["M9", 22.000, 269.000], ["M9", 22.000, 275.000], ["M9", 22.000, 281.000], ["M9", 17.500, 319.000], ["M9", 17.500, 325.000], ["M9", 17.500, 331.000], ["M9", 22.000, 319.000], ["M9", 22.000, 325.000], ["M9", 22.000, 331.000], ["M9", 17.500, 369.000], ["M9", 17.500, 375.000], ["M9", 17.500, 381.000], ["M9", 22.000, 369.000], ["M9", 22.000, 375.000], ["M9", 22.000, 381.000], ["M9", 17.500, 419.000], ["M9", 17.500, 425.000], ["M9", 17.500, 431.000], ["M9", 22.000, 419.000], ["M9", 22.000, 425.000], ["M9", 22.000, 431.000], ["M9", 67.500, 19.000], ["M9", 67.500, 25.000], ["M9", 67.500, 31.000], ["M9", 72.000, 19.000], ["M9", 72.000, 25.000], ["M9", 72.000, 31.000], ["M9", 67.500, 69.000], ["M9", 67.500, 75.000], ["M9", 67.500, 81.000], ["M9", 72.000, 69.000], ["M9", 72.000, 75.000], ["M9", 72.000, 81.000], ["M9", 67.500, 119.000], ["M9", 67.500, 125.000], ["M9", 67.500, 131.000], ["M9", 72.000, 119.000], ["M9", 72.000, 125.000], ["M9", 72.000, 131.000], ["M9", 67.500, 169.000], ["M9", 67.500, 175.000], ["M9", 67.500, 181.000], ["M9", 72.000, 169.000], ["M9", 72.000, 175.000], ["M9", 72.000, 181.000], ["M9", 67.500, 219.000], ["M9", 67.500, 225.000], ["M9", 67.500, 231.000], ["M9", 72.000, 219.000], ["M9", 72.000, 225.000], ["M9", 72.000, 231.000], ["M9", 67.500, 269.000], ["M9", 67.500, 275.000], ["M9", 67.500, 281.000], ["M9", 72.000, 269.000], ["M9", 72.000, 275.000], ["M9", 72.000, 281.000], ["M9", 67.500, 319.000], ["M9", 67.500, 325.000], ["M9", 67.500, 331.000], ["M9", 72.000, 319.000], ["M9", 72.000, 325.000], ["M9", 72.000, 331.000], ["M9", 67.500, 369.000], ["M9", 67.500, 375.000], ["M9", 67.500, 381.000], ["M9", 72.000, 369.000], ["M9", 72.000, 375.000], ["M9", 72.000, 381.000], ["M9", 67.500, 419.000], ["M9", 67.500, 425.000], ["M9", 67.500, 431.000], ["M9", 72.000, 419.000], ["M9", 72.000, 425.000], ["M9", 72.000, 431.000], ["M9", 117.500, 19.000], ["M9", 117.500, 25.000], ["M9", 117.500, 31.000], ["M9", 122.000, 19.000], ["M9", 122.000, 25.000], ["M9", 122.000, 31.000], ["M9", 117.500, 69.000], ["M9", 117.500, 75.000], ["M9", 117.500, 81.000], ["M9", 122.000, 69.000], ["M9", 122.000, 75.000], ["M9", 122.000, 81.000], ["M9", 117.500, 119.000], ["M9", 117.500, 125.000], ["M9", 117.500, 131.000], ["M9", 122.000, 119.000], ["M9", 122.000, 125.000], ["M9", 122.000, 131.000], ["M9", 117.500, 169.000], ["M9", 117.500, 175.000], ["M9", 117.500, 181.000], ["M9", 122.000, 169.000], ["M9", 122.000, 175.000], ["M9", 122.000, 181.000], ["M9", 117.500, 219.000], ["M9", 117.500, 225.000], ["M9", 117.500, 231.000], ["M9", 122.000, 219.000], ["M9", 122.000, 225.000], ["M9", 122.000, 231.000], ["M9", 117.500, 269.000], ["M9", 117.500, 275.000], ["M9", 117.500, 281.000], ["M9", 122.000, 269.000], ["M9", 122.000, 275.000], ["M9", 122.000, 281.000], ["M9", 117.500, 319.000], ["M9", 117.500, 325.000], ["M9", 117.500, 331.000], ["M9", 122.000, 319.000], ["M9", 122.000, 325.000], ["M9", 122.000, 331.000], ["M9", 117.500, 369.000], ["M9", 117.500, 375.000], ["M9", 117.500, 381.000], ["M9", 122.000, 369.000], ["M9", 122.000, 375.000], ["M9", 122.000, 381.000], ["M9", 117.500, 419.000], ["M9", 117.500, 425.000], ["M9", 117.500, 431.000], ["M9", 122.000, 419.000], ["M9", 122.000, 425.000], ["M9", 122.000, 431.000], ["M9", 167.500, 19.000], ["M9", 167.500, 25.000], ["M9", 167.500, 31.000], ["M9", 172.000, 19.000], ["M9", 172.000, 25.000], ["M9", 172.000, 31.000], ["M9", 167.500, 69.000], ["M9", 167.500, 75.000], ["M9", 167.500, 81.000], ["M9", 172.000, 69.000], ["M9", 172.000, 75.000], ["M9", 172.000, 81.000], ["M9", 167.500, 119.000], ["M9", 167.500, 125.000], ["M9", 167.500, 131.000], ["M9", 172.000, 119.000], ["M9", 172.000, 125.000], ["M9", 172.000, 131.000], ["M9", 167.500, 169.000], ["M9", 167.500, 175.000], ["M9", 167.500, 181.000], ["M9", 172.000, 169.000], ["M9", 172.000, 175.000], ["M9", 172.000, 181.000], ["M9", 167.500, 219.000], ["M9", 167.500, 225.000], ["M9", 167.500, 231.000], ["M9", 172.000, 219.000], ["M9", 172.000, 225.000], ["M9", 172.000, 231.000], ["M9", 167.500, 269.000], ["M9", 167.500, 275.000], ["M9", 167.500, 281.000], ["M9", 172.000, 269.000], ["M9", 172.000, 275.000], ["M9", 172.000, 281.000], ["M9", 167.500, 319.000], ["M9", 167.500, 325.000], ["M9", 167.500, 331.000], ["M9", 172.000, 319.000], ["M9", 172.000, 325.000], ["M9", 172.000, 331.000], ["M9", 167.500, 369.000], ["M9", 167.500, 375.000], ["M9", 167.500, 381.000], ["M9", 172.000, 369.000], ["M9", 172.000, 375.000], ["M9", 172.000, 381.000], ["M9", 167.500, 419.000], ["M9", 167.500, 425.000], ["M9", 167.500, 431.000], ["M9", 172.000, 419.000], ["M9", 172.000, 425.000], ["M9", 172.000, 431.000], ["M9", 217.500, 19.000], ["M9", 217.500, 25.000], ["M9", 217.500, 31.000], ["M9", 222.000, 19.000], ["M9", 222.000, 25.000], ["M9", 222.000, 31.000], ["M9", 217.500, 69.000], ["M9", 217.500, 75.000], ["M9", 217.500, 81.000], ["M9", 222.000, 69.000], ["M9", 222.000, 75.000], ["M9", 222.000, 81.000], ["M9", 217.500, 119.000], ["M9", 217.500, 125.000], ["M9", 217.500, 131.000], ["M9", 222.000, 119.000], ["M9", 222.000, 125.000], ["M9", 222.000, 131.000], ["M9", 217.500, 169.000], ["M9", 217.500, 175.000], ["M9", 217.500, 181.000], ["M9", 222.000, 169.000], ["M9", 222.000, 175.000], ["M9", 222.000, 181.000], ["M9", 217.500, 219.000], ["M9", 217.500, 225.000], ["M9", 217.500, 231.000], ["M9", 222.000, 219.000], ["M9", 222.000, 225.000], ["M9", 222.000, 231.000], ["M9", 217.500, 269.000], ["M9", 217.500, 275.000], ["M9", 217.500, 281.000], ["M9", 222.000, 269.000], ["M9", 222.000, 275.000], ["M9", 222.000, 281.000], ["M9", 217.500, 319.000], ["M9", 217.500, 325.000], ["M9", 217.500, 331.000], ["M9", 222.000, 319.000], ["M9", 222.000, 325.000], ["M9", 222.000, 331.000], ["M9", 217.500, 369.000], ["M9", 217.500, 375.000], ["M9", 217.500, 381.000], ["M9", 222.000, 369.000], ["M9", 222.000, 375.000], ["M9", 222.000, 381.000], ["M9", 217.500, 419.000], ["M9", 217.500, 425.000], ["M9", 217.500, 431.000], ["M9", 222.000, 419.000], ["M9", 222.000, 425.000], ["M9", 222.000, 431.000], ["M9", 267.500, 19.000], ["M9", 267.500, 25.000], ["M9", 267.500, 31.000], ["M9", 272.000, 19.000], ["M9", 272.000, 25.000], ["M9", 272.000, 31.000], ["M9", 267.500, 69.000], ["M9", 267.500, 75.000], ["M9", 267.500, 81.000], ["M9", 272.000, 69.000], ["M9", 272.000, 75.000], ["M9", 272.000, 81.000], ["M9", 267.500, 119.000], ["M9", 267.500, 125.000], ["M9", 267.500, 131.000], ["M9", 272.000, 119.000], ["M9", 272.000, 125.000], ["M9", 272.000, 131.000], ["M9", 267.500, 169.000], ["M9", 267.500, 175.000], ["M9", 267.500, 181.000], ["M9", 272.000, 169.000], ["M9", 272.000, 175.000], ["M9", 272.000, 181.000], ["M9", 267.500, 219.000], ["M9", 267.500, 225.000], ["M9", 267.500, 231.000], ["M9", 272.000, 219.000], ["M9", 272.000, 225.000], ["M9", 272.000, 231.000], ["M9", 267.500, 269.000], ["M9", 267.500, 275.000], ["M9", 267.500, 281.000], ["M9", 272.000, 269.000], ["M9", 272.000, 275.000], ["M9", 272.000, 281.000], ["M9", 267.500, 319.000], ["M9", 267.500, 325.000], ["M9", 267.500, 331.000], ["M9", 272.000, 319.000], ["M9", 272.000, 325.000], ["M9", 272.000, 331.000], ["M9", 267.500, 369.000], ["M9", 267.500, 375.000], ["M9", 267.500, 381.000], ["M9", 272.000, 369.000], ["M9", 272.000, 375.000], ["M9", 272.000, 381.000], ["M9", 267.500, 419.000], ["M9", 267.500, 425.000], ["M9", 267.500, 431.000], ["M9", 272.000, 419.000], ["M9", 272.000, 425.000], ["M9", 272.000, 431.000], ["M9", 317.500, 19.000], ["M9", 317.500, 25.000], ["M9", 317.500, 31.000], ["M9", 322.000, 19.000], ["M9", 322.000, 25.000], ["M9", 322.000, 31.000], ["M9", 317.500, 69.000], ["M9", 317.500, 75.000], ["M9", 317.500, 81.000], ["M9", 322.000, 69.000], ["M9", 322.000, 75.000], ["M9", 322.000, 81.000], ["M9", 317.500, 119.000], ["M9", 317.500, 125.000], ["M9", 317.500, 131.000], ["M9", 322.000, 119.000], ["M9", 322.000, 125.000], ["M9", 322.000, 131.000], ["M9", 317.500, 169.000], ["M9", 317.500, 175.000], ["M9", 317.500, 181.000], ["M9", 322.000, 169.000], ["M9", 322.000, 175.000], ["M9", 322.000, 181.000], ["M9", 317.500, 219.000], ["M9", 317.500, 225.000], ["M9", 317.500, 231.000], ["M9", 322.000, 219.000], ["M9", 322.000, 225.000], ["M9", 322.000, 231.000], ["M9", 317.500, 269.000], ["M9", 317.500, 275.000], ["M9", 317.500, 281.000], ["M9", 322.000, 269.000], ["M9", 322.000, 275.000], ["M9", 322.000, 281.000], ["M9", 317.500, 319.000], ["M9", 317.500, 325.000], ["M9", 317.500, 331.000], ["M9", 322.000, 319.000], ["M9", 322.000, 325.000], ["M9", 322.000, 331.000], ["M9", 317.500, 369.000], ["M9", 317.500, 375.000], ["M9", 317.500, 381.000], ["M9", 322.000, 369.000], ["M9", 322.000, 375.000], ["M9", 322.000, 381.000], ["M9", 317.500, 419.000], ["M9", 317.500, 425.000], ["M9", 317.500, 431.000], ["M9", 322.000, 419.000], ["M9", 322.000, 425.000], ["M9", 322.000, 431.000], ["M9", 367.500, 19.000], ["M9", 367.500, 25.000], ["M9", 367.500, 31.000], ["M9", 372.000, 19.000], ["M9", 372.000, 25.000], ["M9", 372.000, 31.000], ["M9", 367.500, 69.000], ["M9", 367.500, 75.000], ["M9", 367.500, 81.000], ["M9", 372.000, 69.000], ["M9", 372.000, 75.000], ["M9", 372.000, 81.000], ["M9", 367.500, 119.000], ["M9", 367.500, 125.000], ["M9", 367.500, 131.000], ["M9", 372.000, 119.000], ["M9", 372.000, 125.000], ["M9", 372.000, 131.000], ["M9", 367.500, 169.000], ["M9", 367.500, 175.000], ["M9", 367.500, 181.000], ["M9", 372.000, 169.000], ["M9", 372.000, 175.000], ["M9", 372.000, 181.000], ["M9", 367.500, 219.000], ["M9", 367.500, 225.000], ["M9", 367.500, 231.000], ["M9", 372.000, 219.000], ["M9", 372.000, 225.000], ["M9", 372.000, 231.000], ["M9", 367.500, 269.000], ["M9", 367.500, 275.000], ["M9", 367.500, 281.000], ["M9", 372.000, 269.000], ["M9", 372.000, 275.000], ["M9", 372.000, 281.000], ["M9", 367.500, 319.000], ["M9", 367.500, 325.000], ["M9", 367.500, 331.000], ["M9", 372.000, 319.000], ["M9", 372.000, 325.000], ["M9", 372.000, 331.000], ["M9", 367.500, 369.000], ["M9", 367.500, 375.000], ["M9", 367.500, 381.000], ["M9", 372.000, 369.000], ["M9", 372.000, 375.000], ["M9", 372.000, 381.000], ["M9", 367.500, 419.000], ["M9", 367.500, 425.000], ["M9", 367.500, 431.000], ["M9", 372.000, 419.000], ["M9", 372.000, 425.000], ["M9", 372.000, 431.000], ["M9", 417.500, 19.000], ["M9", 417.500, 25.000], ["M9", 417.500, 31.000], ["M9", 422.000, 19.000], ["M9", 422.000, 25.000], ["M9", 422.000, 31.000], ["M9", 417.500, 69.000], ["M9", 417.500, 75.000], ["M9", 417.500, 81.000], ["M9", 422.000, 69.000], ["M9", 422.000, 75.000], ["M9", 422.000, 81.000], ["M9", 417.500, 119.000], ["M9", 417.500, 125.000], ["M9", 417.500, 131.000], ["M9", 422.000, 119.000], ["M9", 422.000, 125.000], ["M9", 422.000, 131.000], ["M9", 417.500, 169.000], ["M9", 417.500, 175.000], ["M9", 417.500, 181.000], ["M9", 422.000, 169.000], ["M9", 422.000, 175.000], ["M9", 422.000, 181.000], ["M9", 417.500, 219.000], ["M9", 417.500, 225.000], ["M9", 417.500, 231.000], ["M9", 422.000, 219.000], ["M9", 422.000, 225.000], ["M9", 422.000, 231.000], ["M9", 417.500, 269.000], ["M9", 417.500, 275.000], ["M9", 417.500, 281.000], ["M9", 422.000, 269.000], ["M9", 422.000, 275.000], ["M9", 422.000, 281.000], ["M9", 417.500, 319.000], ["M9", 417.500, 325.000], ["M9", 417.500, 331.000], ["M9", 422.000, 319.000], ["M9", 422.000, 325.000], ["M9", 422.000, 331.000], ["M9", 417.500, 369.000], ["M9", 417.500, 375.000], ["M9", 417.500, 381.000], ["M9", 422.000, 369.000], ["M9", 422.000, 375.000], ["M9", 422.000, 381.000], ["M9", 417.500, 419.000], ["M9", 417.500, 425.000], ["M9", 417.500, 431.000], ["M9", 422.000, 419.000], ["M9", 422.000, 425.000], ["M9", 422.000, 431.000], ["M9", 467.500, 19.000], ["M9", 467.500, 25.000], ["M9", 467.500, 31.000], ["M9", 472.000, 19.000], ["M9", 472.000, 25.000], ["M9", 472.000, 31.000], ["M9", 467.500, 69.000], ["M9", 467.500, 75.000], ["M9", 467.500, 81.000], ["M9", 472.000, 69.000], ["M9", 472.000, 75.000], ["M9", 472.000, 81.000], ["M9", 467.500, 119.000], ["M9", 467.500, 125.000], ["M9", 467.500, 131.000], ["M9", 472.000, 119.000], ["M9", 472.000, 125.000], ["M9", 472.000, 131.000], ["M9", 467.500, 169.000], ["M9", 467.500, 175.000], ["M9", 467.500, 181.000], ["M9", 472.000, 169.000], ["M9", 472.000, 175.000], ["M9", 472.000, 181.000], ["M9", 467.500, 219.000], ["M9", 467.500, 225.000], ["M9", 467.500, 231.000], ["M9", 472.000, 219.000], ["M9", 472.000, 225.000], ["M9", 472.000, 231.000], ["M9", 467.500, 269.000], ["M9", 467.500, 275.000], ["M9", 467.500, 281.000], ["M9", 472.000, 269.000], ["M9", 472.000, 275.000], ["M9", 472.000, 281.000], ["M9", 467.500, 319.000], ["M9", 467.500, 325.000], ["M9", 467.500, 331.000], ["M9", 472.000, 319.000], ["M9", 472.000, 325.000], ["M9", 472.000, 331.000], ["M9", 467.500, 369.000], ["M9", 467.500, 375.000], ["M9", 467.500, 381.000], ["M9", 472.000, 369.000], ["M9", 472.000, 375.000], ["M9", 472.000, 381.000], ["M9", 467.500, 419.000], ["M9", 467.500, 425.000], ["M9", 467.500, 431.000], ["M9", 472.000, 419.000], ["M9", 472.000, 425.000], ["M9", 472.000, 431.000]]
sources.VSS = [["M9", 30.000, 44.000], ["M9", 30.000, 50.000], ["M9", 30.000, 56.000], ["M9", 34.500, 44.000], ["M9", 34.500, 50.000], ["M9", 34.500, 56.000], ["M9", 30.000, 94.000], ["M9", 30.000, 100.000], ["M9", 30.000, 106.000], ["M9", 34.500, 94.000], ["M9", 34.500, 100.000], ["M9", 34.500, 106.000], ["M9", 30.000, 144.000], ["M9", 30.000, 150.000], ["M9", 30.000, 156.000], ["M9", 34.500, 144.000], ["M9", 34.500, 150.000], ["M9", 34.500, 156.000], ["M9", 30.000, 194.000], ["M9", 30.000, 200.000], ["M9", 30.000, 206.000], ["M9", 34.500, 194.000], ["M9", 34.500, 200.000], ["M9", 34.500, 206.000], ["M9", 30.000, 244.000], ["M9", 30.000, 250.000], ["M9", 30.000, 256.000], ["M9", 34.500, 244.000], ["M9", 34.500, 250.000], ["M9", 34.500, 256.000], ["M9", 30.000, 294.000], ["M9", 30.000, 300.000], ["M9", 30.000, 306.000], ["M9", 34.500, 294.000], ["M9", 34.500, 300.000], ["M9", 34.500, 306.000], ["M9", 30.000, 344.000], ["M9", 30.000, 350.000], ["M9", 30.000, 356.000], ["M9", 34.500, 344.000], ["M9", 34.500, 350.000], ["M9", 34.500, 356.000], ["M9", 30.000, 394.000], ["M9", 30.000, 400.000], ["M9", 30.000, 406.000], ["M9", 34.500, 394.000], ["M9", 34.500, 400.000], ["M9", 34.500, 406.000], ["M9", 30.000, 444.000], ["M9", 30.000, 450.000], ["M9", 30.000, 456.000], ["M9", 34.500, 444.000], ["M9", 34.500, 450.000], ["M9", 34.500, 456.000], ["M9", 80.000, 44.000], ["M9", 80.000, 50.000], ["M9", 80.000, 56.000], ["M9", 84.500, 44.000], ["M9", 84.500, 50.000], ["M9", 84.500, 56.000], ["M9", 80.000, 94.000], ["M9", 80.000, 100.000], ["M9", 80.000, 106.000], ["M9", 84.500, 94.000], ["M9", 84.500, 100.000], ["M9", 84.500, 106.000], ["M9", 80.000, 144.000], ["M9", 80.000, 150.000], ["M9", 80.000, 156.000], ["M9", 84.500, 144.000], ["M9", 84.500, 150.000], ["M9", 84.500, 156.000], ["M9", 80.000, 194.000], ["M9", 80.000, 200.000], ["M9", 80.000, 206.000], ["M9", 84.500, 194.000], ["M9", 84.500, 200.000], ["M9", 84.500, 206.000], ["M9", 80.000, 244.000], ["M9", 80.000, 250.000], ["M9", 80.000, 256.000], ["M9", 84.500, 244.000], ["M9", 84.500, 250.000], ["M9", 84.500, 256.000], ["M9", 80.000, 294.000], ["M9", 80.000, 300.000], ["M9", 80.000, 306.000], ["M9", 84.500, 294.000], ["M9", 84.500, 300.000], ["M9", 84.500, 306.000], ["M9", 80.000, 344.000], ["M9", 80.000, 350.000], ["M9", 80.000, 356.000], ["M9", 84.500, 344.000], ["M9", 84.500, 350.000], ["M9", 84.500, 356.000], ["M9", 80.000, 394.000], ["M9", 80.000, 400.000], ["M9", 80.000, 406.000], ["M9", 84.500, 394.000], ["M9", 84.500, 400.000], ["M9", 84.500, 406.000], ["M9", 80.000, 444.000], ["M9", 80.000, 450.000], ["M9", 80.000, 456.000], ["M9", 84.500, 444.000], ["M9", 84.500, 450.000], ["M9", 84.500, 456.000], ["M9", 130.000, 44.000], ["M9", 130.000, 50.000], ["M9", 130.000, 56.000], ["M9", 134.500, 44.000], ["M9", 134.500, 50.000], ["M9", 134.500, 56.000], ["M9", 130.000, 94.000], ["M9", 130.000, 100.000], ["M9", 130.000, 106.000], ["M9", 134.500, 94.000], ["M9", 134.500, 100.000], ["M9", 134.500, 106.000], ["M9", 130.000, 144.000], ["M9", 130.000, 150.000], ["M9", 130.000, 156.000], ["M9", 134.500, 144.000], ["M9", 134.500, 150.000], ["M9", 134.500, 156.000], ["M9", 130.000, 194.000], ["M9", 130.000, 200.000], ["M9", 130.000, 206.000], ["M9", 134.500, 194.000], ["M9", 134.500, 200.000], ["M9", 134.500, 206.000], ["M9", 130.000, 244.000], ["M9", 130.000, 250.000], ["M9", 130.000, 256.000], ["M9", 134.500, 244.000], ["M9", 134.500, 250.000], ["M9", 134.500, 256.000], ["M9", 130.000, 294.000], ["M9", 130.000, 300.000], ["M9", 130.000, 306.000], ["M9", 134.500, 294.000], ["M9", 134.500, 300.000], ["M9", 134.500, 306.000], ["M9", 130.000, 344.000], ["M9", 130.000, 350.000], ["M9", 130.000, 356.000], ["M9", 134.500, 344.000], ["M9", 134.500, 350.000], ["M9", 134.500, 356.000], ["M9", 130.000, 394.000], ["M9", 130.000, 400.000], ["M9", 130.000, 406.000], ["M9", 134.500, 394.000], ["M9", 134.500, 400.000], ["M9", 134.500, 406.000], ["M9", 130.000, 444.000], ["M9", 130.000, 450.000], ["M9", 130.000, 456.000], ["M9", 134.500, 444.000], ["M9", 134.500, 450.000], ["M9", 134.500, 456.000], ["M9", 180.000, 44.000], ["M9", 180.000, 50.000], ["M9", 180.000, 56.000], ["M9", 184.500, 44.000], ["M9", 184.500, 50.000], ["M9", 184.500, 56.000], ["M9", 180.000, 94.000], ["M9", 180.000, 100.000], ["M9", 180.000, 106.000], ["M9", 184.500, 94.000], ["M9", 184.500, 100.000], ["M9", 184.500, 106.000], ["M9", 180.000, 144.000], ["M9", 180.000, 150.000], ["M9", 180.000, 156.000], ["M9", 184.500, 144.000], ["M9", 184.500, 150.000], ["M9", 184.500, 156.000], ["M9", 180.000, 194.000], ["M9", 180.000, 200.000], ["M9", 180.000, 206.000], ["M9", 184.500, 194.000], ["M9", 184.500, 200.000], ["M9", 184.500, 206.000], ["M9", 180.000, 244.000], ["M9", 180.000, 250.000], ["M9", 180.000, 256.000], ["M9", 184.500, 244.000], ["M9", 184.500, 250.000], ["M9", 184.500, 256.000], ["M9", 180.000, 294.000], ["M9", 180.000, 300.000], ["M9", 180.000, 306.000], ["M9", 184.500, 294.000], ["M9", 184.500, 300.000], ["M9", 184.500, 306.000], ["M9", 180.000, 344.000], ["M9", 180.000, 350.000], ["M9", 180.000, 356.000], ["M9", 184.500, 344.000], ["M9", 184.500, 350.000], ["M9", 184.500, 356.000], ["M9", 180.000, 394.000], ["M9", 180.000, 400.000], ["M9", 180.000, 406.000], ["M9", 184.500, 394.000], ["M9", 184.500, 400.000], ["M9", 184.500, 406.000], ["M9", 180.000, 444.000], ["M9", 180.000, 450.000], ["M9", 180.000, 456.000], ["M9", 184.500, 444.000], ["M9", 184.500, 450.000], ["M9", 184.500, 456.000], ["M9", 230.000, 44.000], ["M9", 230.000, 50.000], ["M9", 230.000, 56.000], ["M9", 234.500, 44.000], ["M9", 234.500, 50.000], ["M9", 234.500, 56.000], ["M9", 230.000, 94.000], ["M9", 230.000, 100.000], ["M9", 230.000, 106.000], ["M9", 234.500, 94.000], ["M9", 234.500, 100.000], ["M9", 234.500, 106.000], ["M9", 230.000, 144.000], ["M9", 230.000, 150.000], ["M9", 230.000, 156.000], ["M9", 234.500, 144.000], ["M9", 234.500, 150.000], ["M9", 234.500, 156.000], ["M9", 230.000, 194.000], ["M9", 230.000, 200.000], ["M9", 230.000, 206.000], ["M9", 234.500, 194.000], ["M9", 234.500, 200.000], ["M9", 234.500, 206.000], ["M9", 230.000, 244.000], ["M9", 230.000, 250.000], ["M9", 230.000, 256.000], ["M9", 234.500, 244.000], ["M9", 234.500, 250.000], ["M9", 234.500, 256.000], ["M9", 230.000, 294.000], ["M9", 230.000, 300.000], ["M9", 230.000, 306.000], ["M9", 234.500, 294.000], ["M9", 234.500, 300.000], ["M9", 234.500, 306.000], ["M9", 230.000, 344.000], ["M9", 230.000, 350.000], ["M9", 230.000, 356.000], ["M9", 234.500, 344.000], ["M9", 234.500, 350.000], ["M9", 234.500, 356.000], ["M9", 230.000, 394.000], ["M9", 230.000, 400.000], ["M9", 230.000, 406.000], ["M9", 234.500, 394.000], ["M9", 234.500, 400.000], ["M9", 234.500, 406.000], ["M9", 230.000, 444.000], ["M9", 230.000, 450.000], ["M9", 230.000, 456.000], ["M9", 234.500, 444.000], ["M9", 234.500, 450.000], ["M9", 234.500, 456.000], ["M9", 280.000, 44.000], ["M9", 280.000, 50.000], ["M9", 280.000, 56.000], ["M9", 284.500, 44.000], ["M9", 284.500, 50.000], ["M9", 284.500, 56.000], ["M9", 280.000, 94.000], ["M9", 280.000, 100.000], ["M9", 280.000, 106.000], ["M9", 284.500, 94.000], ["M9", 284.500, 100.000], ["M9", 284.500, 106.000], ["M9", 280.000, 144.000], ["M9", 280.000, 150.000], ["M9", 280.000, 156.000], ["M9", 284.500, 144.000], ["M9", 284.500, 150.000], ["M9", 284.500, 156.000], ["M9", 280.000, 194.000], ["M9", 280.000, 200.000], ["M9", 280.000, 206.000], ["M9", 284.500, 194.000], ["M9", 284.500, 200.000], ["M9", 284.500, 206.000], ["M9", 280.000, 244.000], ["M9", 280.000, 250.000], ["M9", 280.000, 256.000], ["M9", 284.500, 244.000], ["M9", 284.500, 250.000], ["M9", 284.500, 256.000], ["M9", 280.000, 294.000], ["M9", 280.000, 300.000], ["M9", 280.000, 306.000], ["M9", 284.500, 294.000], ["M9", 284.500, 300.000], ["M9", 284.500, 306.000], ["M9", 280.000, 344.000], ["M9", 280.000, 350.000], ["M9", 280.000, 356.000], ["M9", 284.500, 344.000], ["M9", 284.500, 350.000], ["M9", 284.500, 356.000], ["M9", 280.000, 394.000], ["M9", 280.000, 400.000], ["M9", 280.000, 406.000], ["M9", 284.500, 394.000], ["M9", 284.500, 400.000], ["M9", 284.500, 406.000], ["M9", 280.000, 444.000], ["M9", 280.000, 450.000], ["M9", 280.000, 456.000], ["M9", 284.500, 444.000], ["M9", 284.500, 450.000], ["M9", 284.500, 456.000], ["M9", 330.000, 44.000], ["M9", 330.000, 50.000], ["M9", 330.000, 56.000], ["M9", 334.500, 44.000], ["M9", 334.500, 50.000], ["M9", 334.500, 56.000], ["M9", 330.000, 94.000], ["M9", 330.000, 100.000], ["M9", 330.000, 106.000], ["M9", 334.500, 94.000], ["M9", 334.500, 100.000], ["M9", 334.500, 106.000], ["M9", 330.000, 144.000], ["M9", 330.000, 150.000], ["M9", 330.000, 156.000], ["M9", 334.500, 144.000], ["M9", 334.500, 150.000], ["M9", 334.500, 156.000], ["M9", 330.000, 194.000], ["M9", 330.000, 200.000], ["M9", 330.000, 206.000], ["M9", 334.500, 194.000], ["M9", 334.500, 200.000], ["M9", 334.500, 206.000], ["M9", 330.000, 244.000], ["M9", 330.000, 250.000], ["M9", 330.000, 256.000], ["M9", 334.500, 244.000], ["M9", 334.500, 250.000], ["M9", 334.500, 256.000], ["M9", 330.000, 294.000], ["M9", 330.000, 300.000], ["M9", 330.000, 306.000], ["M9", 334.500, 294.000], ["M9", 334.500, 300.000], ["M9", 334.500, 306.000], ["M9", 330.000, 344.000], ["M9", 330.000, 350.000], ["M9", 330.000, 356.000], ["M9", 334.500, 344.000], ["M9", 334.500, 350.000], ["M9", 334.500, 356.000], ["M9", 330.000, 394.000], ["M9", 330.000, 400.000], ["M9", 330.000, 406.000], ["M9", 334.500, 394.000], ["M9", 334.500, 400.000], ["M9", 334.500, 406.000], ["M9", 330.000, 444.000], ["M9", 330.000, 450.000], ["M9", 330.000, 456.000], ["M9", 334.500, 444.000], ["M9", 334.500, 450.000], ["M9", 334.500, 456.000], ["M9", 380.000, 44.000], ["M9", 380.000, 50.000], ["M9", 380.000, 56.000], ["M9", 384.500, 44.000], ["M9", 384.500, 50.000], ["M9", 384.500, 56.000], ["M9", 380.000, 94.000], ["M9", 380.000, 100.000], ["M9", 380.000, 106.000], ["M9", 384.500, 94.000], ["M9", 384.500, 100.000], ["M9", 384.500, 106.000], ["M9", 380.000, 144.000], ["M9", 380.000, 150.000], ["M9", 380.000, 156.000], ["M9", 384.500, 144.000], ["M9", 384.500, 150.000], ["M9", 384.500, 156.000], ["M9", 380.000, 194.000], ["M9", 380.000, 200.000], ["M9", 380.000, 206.000], ["M9", 384.500, 194.000], ["M9", 384.500, 200.000], ["M9", 384.500, 206.000], ["M9", 380.000, 244.000], ["M9", 380.000, 250.000], ["M9", 380.000, 256.000], ["M9", 384.500, 244.000], ["M9", 384.500, 250.000], ["M9", 384.500, 256.000], ["M9", 380.000, 294.000], ["M9", 380.000, 300.000], ["M9", 380.000, 306.000], ["M9", 384.500, 294.000], ["M9", 384.500, 300.000], ["M9", 384.500, 306.000], ["M9", 380.000, 344.000], ["M9", 380.000, 350.000], ["M9", 380.000, 356.000], ["M9", 384.500, 344.000], ["M9", 384.500, 350.000], ["M9", 384.500, 356.000], ["M9", 380.000, 394.000], ["M9", 380.000, 400.000], ["M9", 380.000, 406.000], ["M9", 384.500, 394.000], ["M9", 384.500, 400.000], ["M9", 384.500, 406.000], ["M9", 380.000, 444.000], ["M9", 380.000, 450.000], ["M9", 380.000, 456.000], ["M9", 384.500, 444.000], ["M9", 384.500, 450.000], ["M9", 384.500, 456.000], ["M9", 430.000, 44.000], ["M9", 430.000, 50.000], ["M9", 430.000, 56.000], ["M9", 434.500, 44.000], ["M9", 434.500, 50.000], ["M9", 434.500, 56.000], ["M9", 430.000, 94.000], ["M9", 430.000, 100.000], ["M9", 430.000, 106.000], ["M9", 434.500, 94.000], ["M9", 434.500, 100.000], ["M9", 434.500, 106.000], ["M9", 430.000, 144.000], ["M9", 430.000, 150.000], ["M9", 430.000, 156.000], ["M9", 434.500, 144.000], ["M9", 434.500, 150.000], ["M9", 434.500, 156.000], ["M9", 430.000, 194.000], ["M9", 430.000, 200.000], ["M9", 430.000, 206.000], ["M9", 434.500, 194.000], ["M9", 434.500, 200.000], ["M9", 434.500, 206.000], ["M9", 430.000, 244.000], ["M9", 430.000, 250.000], ["M9", 430.000, 256.000], ["M9", 434.500, 244.000], ["M9", 434.500, 250.000], ["M9", 434.500, 256.000], ["M9", 430.000, 294.000], ["M9", 430.000, 300.000], ["M9", 430.000, 306.000], ["M9", 434.500, 294.000], ["M9", 434.500, 300.000], ["M9", 434.500, 306.000], ["M9", 430.000, 344.000], ["M9", 430.000, 350.000], ["M9", 430.000, 356.000], ["M9", 434.500, 344.000], ["M9", 434.500, 350.000], ["M9", 434.500, 356.000], ["M9", 430.000, 394.000], ["M9", 430.000, 400.000], ["M9", 430.000, 406.000], ["M9", 434.500, 394.000], ["M9", 434.500, 400.000], ["M9", 434.500, 406.000], ["M9", 430.000, 444.000], ["M9", 430.000, 450.000], ["M9", 430.000, 456.000], ["M9", 434.500, 444.000], ["M9", 434.500, 450.000], ["M9", 434.500, 456.000], ["M9", 480.000, 44.000], ["M9", 480.000, 50.000], ["M9", 480.000, 56.000], ["M9", 484.500, 44.000], ["M9", 484.500, 50.000], ["M9", 484.500, 56.000], ["M9", 480.000, 94.000], ["M9", 480.000, 100.000], ["M9", 480.000, 106.000], ["M9", 484.500, 94.000], ["M9", 484.500, 100.000], ["M9", 484.500, 106.000], ["M9", 480.000, 144.000], ["M9", 480.000, 150.000], ["M9", 480.000, 156.000], ["M9", 484.500, 144.000], ["M9", 484.500, 150.000], ["M9", 484.500, 156.000], ["M9", 480.000, 194.000], ["M9", 480.000, 200.000], ["M9", 480.000, 206.000], ["M9", 484.500, 194.000], ["M9", 484.500, 200.000], ["M9", 484.500, 206.000], ["M9", 480.000, 244.000], ["M9", 480.000, 250.000], ["M9", 480.000, 256.000], ["M9", 484.500, 244.000], ["M9", 484.500, 250.000], ["M9", 484.500, 256.000], ["M9", 480.000, 294.000], ["M9", 480.000, 300.000], ["M9", 480.000, 306.000], ["M9", 484.500, 294.000], ["M9", 484.500, 300.000], ["M9", 484.500, 306.000], ["M9", 480.000, 344.000], ["M9", 480.000, 350.000], ["M9", 480.000, 356.000], ["M9", 484.500, 344.000], ["M9", 484.500, 350.000], ["M9", 484.500, 356.000], ["M9", 480.000, 394.000], ["M9", 480.000, 400.000], ["M9", 480.000, 406.000], ["M9", 484.500, 394.000], ["M9", 484.500, 400.000], ["M9", 484.500, 406.000], ["M9", 480.000, 444.000], ["M9", 480.000, 450.000], ["M9", 480.000, 456.000], ["M9", 484.500, 444.000], ["M9", 484.500, 450.000], ["M9", 484.500, 456.000]]
