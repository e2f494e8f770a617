# Bump feed points of mlse_top, ten a bump on the two M9 straps of its rail under its pad
[power.sources]
VDD = [
    ["M9", 26.5630, 19.000],
    ["M9", 26.5630, 22.000],
    ["M9", 26.5630, 25.000],
    ["M9", 26.5630, 28.000],
    ["M9", 26.5630, 31.000],
    ["M9", 20.3130, 19.000],
    ["M9", 20.3130, 22.000],
    ["M9", 20.3130, 25.000],
    ["M9", 20.3130, 28.000],
    ["M9", 20.3130, 31.000],
    ["M9", 26.5630, 119.000],
    ["M9", 26.5630, 122.000],
    ["M9", 26.5630, 125.000],
    ["M9", 26.5630, 128.000],
    ["M9", 26.5630, 131.000],
    ["M9", 20.3130, 119.000],
    ["M9", 20.3130, 122.000],
    ["M9", 20.3130, 125.000],
    ["M9", 20.3130, 128.000],
    ["M9", 20.3130, 131.000],
    ["M9", 26.5630, 219.000],
    ["M9", 26.5630, 222.000],
    ["M9", 26.5630, 225.000],
    ["M9", 26.5630, 228.000],
    ["M9", 26.5630, 231.000],
    ["M9", 20.3130, 219.000],
    ["M9", 20.3130, 222.000],
    ["M9", 20.3130, 225.000],
    ["M9", 20.3130, 228.000],
    ["M9", 20.3130, 231.000],
    ["M9", 26.5630, 319.000],
    ["M9", 26.5630, 322.000],
    ["M9", 26.5630, 325.000],
    ["M9", 26.5630, 328.000],
    ["M9", 26.5630, 331.000],
    ["M9", 20.3130, 319.000],
    ["M9", 20.3130, 322.000],
    ["M9", 20.3130, 325.000],
    ["M9", 20.3130, 328.000],
    ["M9", 20.3130, 331.000],
    ["M9", 76.5630, 69.000],
    ["M9", 76.5630, 72.000],
    ["M9", 76.5630, 75.000],
    ["M9", 76.5630, 78.000],
    ["M9", 76.5630, 81.000],
    ["M9", 70.3130, 69.000],
    ["M9", 70.3130, 72.000],
    ["M9", 70.3130, 75.000],
    ["M9", 70.3130, 78.000],
    ["M9", 70.3130, 81.000],
    ["M9", 76.5630, 169.000],
    ["M9", 76.5630, 172.000],
    ["M9", 76.5630, 175.000],
    ["M9", 76.5630, 178.000],
    ["M9", 76.5630, 181.000],
    ["M9", 70.3130, 169.000],
    ["M9", 70.3130, 172.000],
    ["M9", 70.3130, 175.000],
    ["M9", 70.3130, 178.000],
    ["M9", 70.3130, 181.000],
    ["M9", 76.5630, 269.000],
    ["M9", 76.5630, 272.000],
    ["M9", 76.5630, 275.000],
    ["M9", 76.5630, 278.000],
    ["M9", 76.5630, 281.000],
    ["M9", 70.3130, 269.000],
    ["M9", 70.3130, 272.000],
    ["M9", 70.3130, 275.000],
    ["M9", 70.3130, 278.000],
    ["M9", 70.3130, 281.000],
    ["M9", 126.5630, 19.000],
    ["M9", 126.5630, 22.000],
    ["M9", 126.5630, 25.000],
    ["M9", 126.5630, 28.000],
    ["M9", 126.5630, 31.000],
    ["M9", 120.3130, 19.000],
    ["M9", 120.3130, 22.000],
    ["M9", 120.3130, 25.000],
    ["M9", 120.3130, 28.000],
    ["M9", 120.3130, 31.000],
    ["M9", 126.5630, 119.000],
    ["M9", 126.5630, 122.000],
    ["M9", 126.5630, 125.000],
    ["M9", 126.5630, 128.000],
    ["M9", 126.5630, 131.000],
    ["M9", 120.3130, 119.000],
    ["M9", 120.3130, 122.000],
    ["M9", 120.3130, 125.000],
    ["M9", 120.3130, 128.000],
    ["M9", 120.3130, 131.000],
    ["M9", 126.5630, 219.000],
    ["M9", 126.5630, 222.000],
    ["M9", 126.5630, 225.000],
    ["M9", 126.5630, 228.000],
    ["M9", 126.5630, 231.000],
    ["M9", 120.3130, 219.000],
    ["M9", 120.3130, 222.000],
    ["M9", 120.3130, 225.000],
    ["M9", 120.3130, 228.000],
    ["M9", 120.3130, 231.000],
    ["M9", 126.5630, 319.000],
    ["M9", 126.5630, 322.000],
    ["M9", 126.5630, 325.000],
    ["M9", 126.5630, 328.000],
    ["M9", 126.5630, 331.000],
    ["M9", 120.3130, 319.000],
    ["M9", 120.3130, 322.000],
    ["M9", 120.3130, 325.000],
    ["M9", 120.3130, 328.000],
    ["M9", 120.3130, 331.000],
    ["M9", 176.5630, 69.000],
    ["M9", 176.5630, 72.000],
    ["M9", 176.5630, 75.000],
    ["M9", 176.5630, 78.000],
    ["M9", 176.5630, 81.000],
    ["M9", 170.3130, 69.000],
    ["M9", 170.3130, 72.000],
    ["M9", 170.3130, 75.000],
    ["M9", 170.3130, 78.000],
    ["M9", 170.3130, 81.000],
    ["M9", 176.5630, 169.000],
    ["M9", 176.5630, 172.000],
    ["M9", 176.5630, 175.000],
    ["M9", 176.5630, 178.000],
    ["M9", 176.5630, 181.000],
    ["M9", 170.3130, 169.000],
    ["M9", 170.3130, 172.000],
    ["M9", 170.3130, 175.000],
    ["M9", 170.3130, 178.000],
    ["M9", 170.3130, 181.000],
    ["M9", 176.5630, 269.000],
    ["M9", 176.5630, 272.000],
    ["M9", 176.5630, 275.000],
    ["M9", 176.5630, 278.000],
    ["M9", 176.5630, 281.000],
    ["M9", 170.3130, 269.000],
    ["M9", 170.3130, 272.000],
    ["M9", 170.3130, 275.000],
    ["M9", 170.3130, 278.000],
    ["M9", 170.3130, 281.000],
    ["M9", 226.5630, 19.000],
    ["M9", 226.5630, 22.000],
    ["M9", 226.5630, 25.000],
    ["M9", 226.5630, 28.000],
    ["M9", 226.5630, 31.000],
    ["M9", 220.3130, 19.000],
    ["M9", 220.3130, 22.000],
    ["M9", 220.3130, 25.000],
    ["M9", 220.3130, 28.000],
    ["M9", 220.3130, 31.000],
    ["M9", 226.5630, 119.000],
    ["M9", 226.5630, 122.000],
    ["M9", 226.5630, 125.000],
    ["M9", 226.5630, 128.000],
    ["M9", 226.5630, 131.000],
    ["M9", 220.3130, 119.000],
    ["M9", 220.3130, 122.000],
    ["M9", 220.3130, 125.000],
    ["M9", 220.3130, 128.000],
    ["M9", 220.3130, 131.000],
    ["M9", 226.5630, 219.000],
    ["M9", 226.5630, 222.000],
    ["M9", 226.5630, 225.000],
    ["M9", 226.5630, 228.000],
    ["M9", 226.5630, 231.000],
    ["M9", 220.3130, 219.000],
    ["M9", 220.3130, 222.000],
    ["M9", 220.3130, 225.000],
    ["M9", 220.3130, 228.000],
    ["M9", 220.3130, 231.000],
    ["M9", 226.5630, 319.000],
    ["M9", 226.5630, 322.000],
    ["M9", 226.5630, 325.000],
    ["M9", 226.5630, 328.000],
    ["M9", 226.5630, 331.000],
    ["M9", 220.3130, 319.000],
    ["M9", 220.3130, 322.000],
    ["M9", 220.3130, 325.000],
    ["M9", 220.3130, 328.000],
    ["M9", 220.3130, 331.000],
    ["M9", 276.5630, 69.000],
    ["M9", 276.5630, 72.000],
    ["M9", 276.5630, 75.000],
    ["M9", 276.5630, 78.000],
    ["M9", 276.5630, 81.000],
    ["M9", 270.3130, 69.000],
    ["M9", 270.3130, 72.000],
    ["M9", 270.3130, 75.000],
    ["M9", 270.3130, 78.000],
    ["M9", 270.3130, 81.000],
    ["M9", 276.5630, 169.000],
    ["M9", 276.5630, 172.000],
    ["M9", 276.5630, 175.000],
    ["M9", 276.5630, 178.000],
    ["M9", 276.5630, 181.000],
    ["M9", 270.3130, 169.000],
    ["M9", 270.3130, 172.000],
    ["M9", 270.3130, 175.000],
    ["M9", 270.3130, 178.000],
    ["M9", 270.3130, 181.000],
    ["M9", 276.5630, 269.000],
    ["M9", 276.5630, 272.000],
    ["M9", 276.5630, 275.000],
    ["M9", 276.5630, 278.000],
    ["M9", 276.5630, 281.000],
    ["M9", 270.3130, 269.000],
    ["M9", 270.3130, 272.000],
    ["M9", 270.3130, 275.000],
    ["M9", 270.3130, 278.000],
    ["M9", 270.3130, 281.000],
    ["M9", 326.5630, 19.000],
    ["M9", 326.5630, 22.000],
    ["M9", 326.5630, 25.000],
    ["M9", 326.5630, 28.000],
    ["M9", 326.5630, 31.000],
    ["M9", 320.3130, 19.000],
    ["M9", 320.3130, 22.000],
    ["M9", 320.3130, 25.000],
    ["M9", 320.3130, 28.000],
    ["M9", 320.3130, 31.000],
    ["M9", 326.5630, 119.000],
    ["M9", 326.5630, 122.000],
    ["M9", 326.5630, 125.000],
    ["M9", 326.5630, 128.000],
    ["M9", 326.5630, 131.000],
    ["M9", 320.3130, 119.000],
    ["M9", 320.3130, 122.000],
    ["M9", 320.3130, 125.000],
    ["M9", 320.3130, 128.000],
    ["M9", 320.3130, 131.000],
    ["M9", 326.5630, 219.000],
    ["M9", 326.5630, 222.000],
    ["M9", 326.5630, 225.000],
    ["M9", 326.5630, 228.000],
    ["M9", 326.5630, 231.000],
    ["M9", 320.3130, 219.000],
    ["M9", 320.3130, 222.000],
    ["M9", 320.3130, 225.000],
    ["M9", 320.3130, 228.000],
    ["M9", 320.3130, 231.000],
    ["M9", 326.5630, 319.000],
    ["M9", 326.5630, 322.000],
    ["M9", 326.5630, 325.000],
    ["M9", 326.5630, 328.000],
    ["M9", 326.5630, 331.000],
    ["M9", 320.3130, 319.000],
    ["M9", 320.3130, 322.000],
    ["M9", 320.3130, 325.000],
    ["M9", 320.3130, 328.000],
    ["M9", 320.3130, 331.000],
    ["M9", 376.5630, 69.000],
    ["M9", 376.5630, 72.000],
    ["M9", 376.5630, 75.000],
    ["M9", 376.5630, 78.000],
    ["M9", 376.5630, 81.000],
    ["M9", 370.3130, 69.000],
    ["M9", 370.3130, 72.000],
    ["M9", 370.3130, 75.000],
    ["M9", 370.3130, 78.000],
    ["M9", 370.3130, 81.000],
    ["M9", 426.5630, 19.000],
    ["M9", 426.5630, 22.000],
    ["M9", 426.5630, 25.000],
    ["M9", 426.5630, 28.000],
    ["M9", 426.5630, 31.000],
    ["M9", 420.3130, 19.000],
    ["M9", 420.3130, 22.000],
    ["M9", 420.3130, 25.000],
    ["M9", 420.3130, 28.000],
    ["M9", 420.3130, 31.000],
    ["M9", 426.5630, 119.000],
    ["M9", 426.5630, 122.000],
    ["M9", 426.5630, 125.000],
    ["M9", 426.5630, 128.000],
    ["M9", 426.5630, 131.000],
    ["M9", 420.3130, 119.000],
    ["M9", 420.3130, 122.000],
    ["M9", 420.3130, 125.000],
    ["M9", 420.3130, 128.000],
    ["M9", 420.3130, 131.000],
    ["M9", 476.5630, 69.000],
    ["M9", 476.5630, 72.000],
    ["M9", 476.5630, 75.000],
    ["M9", 476.5630, 78.000],
    ["M9", 476.5630, 81.000],
    ["M9", 470.3130, 69.000],
    ["M9", 470.3130, 72.000],
    ["M9", 470.3130, 75.000],
    ["M9", 470.3130, 78.000],
    ["M9", 470.3130, 81.000],
    ["M9", 526.5630, 19.000],
    ["M9", 526.5630, 22.000],
    ["M9", 526.5630, 25.000],
    ["M9", 526.5630, 28.000],
    ["M9", 526.5630, 31.000],
    ["M9", 520.3130, 19.000],
    ["M9", 520.3130, 22.000],
    ["M9", 520.3130, 25.000],
    ["M9", 520.3130, 28.000],
    ["M9", 520.3130, 31.000],
    ["M9", 526.5630, 119.000],
    ["M9", 526.5630, 122.000],
    ["M9", 526.5630, 125.000],
    ["M9", 526.5630, 128.000],
    ["M9", 526.5630, 131.000],
    ["M9", 520.3130, 119.000],
    ["M9", 520.3130, 122.000],
    ["M9", 520.3130, 125.000],
    ["M9", 520.3130, 128.000],
    ["M9", 520.3130, 131.000],
    ["M9", 576.5630, 69.000],
    ["M9", 576.5630, 72.000],
    ["M9", 576.5630, 75.000],
    ["M9", 576.5630, 78.000],
    ["M9", 576.5630, 81.000],
    ["M9", 570.3130, 69.000],
    ["M9", 570.3130, 72.000],
    ["M9", 570.3130, 75.000],
    ["M9", 570.3130, 78.000],
    ["M9", 570.3130, 81.000],
    ["M9", 626.5630, 19.000],
    ["M9", 626.5630, 22.000],
    ["M9", 626.5630, 25.000],
    ["M9", 626.5630, 28.000],
    ["M9", 626.5630, 31.000],
    ["M9", 620.3130, 19.000],
    ["M9", 620.3130, 22.000],
    ["M9", 620.3130, 25.000],
    ["M9", 620.3130, 28.000],
    ["M9", 620.3130, 31.000],
    ["M9", 626.5630, 119.000],
    ["M9", 626.5630, 122.000],
    ["M9", 626.5630, 125.000],
    ["M9", 626.5630, 128.000],
    ["M9", 626.5630, 131.000],
    ["M9", 620.3130, 119.000],
    ["M9", 620.3130, 122.000],
    ["M9", 620.3130, 125.000],
    ["M9", 620.3130, 128.000],
    ["M9", 620.3130, 131.000],
]
VSS = [
    ["M9", 29.6880, 69.000],
    ["M9", 29.6880, 72.000],
    ["M9", 29.6880, 75.000],
    ["M9", 29.6880, 78.000],
    ["M9", 29.6880, 81.000],
    ["M9", 23.4380, 69.000],
    ["M9", 23.4380, 72.000],
    ["M9", 23.4380, 75.000],
    ["M9", 23.4380, 78.000],
    ["M9", 23.4380, 81.000],
    ["M9", 29.6880, 169.000],
    ["M9", 29.6880, 172.000],
    ["M9", 29.6880, 175.000],
    ["M9", 29.6880, 178.000],
    ["M9", 29.6880, 181.000],
    ["M9", 23.4380, 169.000],
    ["M9", 23.4380, 172.000],
    ["M9", 23.4380, 175.000],
    ["M9", 23.4380, 178.000],
    ["M9", 23.4380, 181.000],
    ["M9", 29.6880, 269.000],
    ["M9", 29.6880, 272.000],
    ["M9", 29.6880, 275.000],
    ["M9", 29.6880, 278.000],
    ["M9", 29.6880, 281.000],
    ["M9", 23.4380, 269.000],
    ["M9", 23.4380, 272.000],
    ["M9", 23.4380, 275.000],
    ["M9", 23.4380, 278.000],
    ["M9", 23.4380, 281.000],
    ["M9", 79.6880, 19.000],
    ["M9", 79.6880, 22.000],
    ["M9", 79.6880, 25.000],
    ["M9", 79.6880, 28.000],
    ["M9", 79.6880, 31.000],
    ["M9", 73.4380, 19.000],
    ["M9", 73.4380, 22.000],
    ["M9", 73.4380, 25.000],
    ["M9", 73.4380, 28.000],
    ["M9", 73.4380, 31.000],
    ["M9", 79.6880, 119.000],
    ["M9", 79.6880, 122.000],
    ["M9", 79.6880, 125.000],
    ["M9", 79.6880, 128.000],
    ["M9", 79.6880, 131.000],
    ["M9", 73.4380, 119.000],
    ["M9", 73.4380, 122.000],
    ["M9", 73.4380, 125.000],
    ["M9", 73.4380, 128.000],
    ["M9", 73.4380, 131.000],
    ["M9", 79.6880, 219.000],
    ["M9", 79.6880, 222.000],
    ["M9", 79.6880, 225.000],
    ["M9", 79.6880, 228.000],
    ["M9", 79.6880, 231.000],
    ["M9", 73.4380, 219.000],
    ["M9", 73.4380, 222.000],
    ["M9", 73.4380, 225.000],
    ["M9", 73.4380, 228.000],
    ["M9", 73.4380, 231.000],
    ["M9", 79.6880, 319.000],
    ["M9", 79.6880, 322.000],
    ["M9", 79.6880, 325.000],
    ["M9", 79.6880, 328.000],
    ["M9", 79.6880, 331.000],
    ["M9", 73.4380, 319.000],
    ["M9", 73.4380, 322.000],
    ["M9", 73.4380, 325.000],
    ["M9", 73.4380, 328.000],
    ["M9", 73.4380, 331.000],
    ["M9", 129.6880, 69.000],
    ["M9", 129.6880, 72.000],
    ["M9", 129.6880, 75.000],
    ["M9", 129.6880, 78.000],
    ["M9", 129.6880, 81.000],
    ["M9", 123.4380, 69.000],
    ["M9", 123.4380, 72.000],
    ["M9", 123.4380, 75.000],
    ["M9", 123.4380, 78.000],
    ["M9", 123.4380, 81.000],
    ["M9", 129.6880, 169.000],
    ["M9", 129.6880, 172.000],
    ["M9", 129.6880, 175.000],
    ["M9", 129.6880, 178.000],
    ["M9", 129.6880, 181.000],
    ["M9", 123.4380, 169.000],
    ["M9", 123.4380, 172.000],
    ["M9", 123.4380, 175.000],
    ["M9", 123.4380, 178.000],
    ["M9", 123.4380, 181.000],
    ["M9", 129.6880, 269.000],
    ["M9", 129.6880, 272.000],
    ["M9", 129.6880, 275.000],
    ["M9", 129.6880, 278.000],
    ["M9", 129.6880, 281.000],
    ["M9", 123.4380, 269.000],
    ["M9", 123.4380, 272.000],
    ["M9", 123.4380, 275.000],
    ["M9", 123.4380, 278.000],
    ["M9", 123.4380, 281.000],
    ["M9", 179.6880, 19.000],
    ["M9", 179.6880, 22.000],
    ["M9", 179.6880, 25.000],
    ["M9", 179.6880, 28.000],
    ["M9", 179.6880, 31.000],
    ["M9", 173.4380, 19.000],
    ["M9", 173.4380, 22.000],
    ["M9", 173.4380, 25.000],
    ["M9", 173.4380, 28.000],
    ["M9", 173.4380, 31.000],
    ["M9", 179.6880, 119.000],
    ["M9", 179.6880, 122.000],
    ["M9", 179.6880, 125.000],
    ["M9", 179.6880, 128.000],
    ["M9", 179.6880, 131.000],
    ["M9", 173.4380, 119.000],
    ["M9", 173.4380, 122.000],
    ["M9", 173.4380, 125.000],
    ["M9", 173.4380, 128.000],
    ["M9", 173.4380, 131.000],
    ["M9", 179.6880, 219.000],
    ["M9", 179.6880, 222.000],
    ["M9", 179.6880, 225.000],
    ["M9", 179.6880, 228.000],
    ["M9", 179.6880, 231.000],
    ["M9", 173.4380, 219.000],
    ["M9", 173.4380, 222.000],
    ["M9", 173.4380, 225.000],
    ["M9", 173.4380, 228.000],
    ["M9", 173.4380, 231.000],
    ["M9", 179.6880, 319.000],
    ["M9", 179.6880, 322.000],
    ["M9", 179.6880, 325.000],
    ["M9", 179.6880, 328.000],
    ["M9", 179.6880, 331.000],
    ["M9", 173.4380, 319.000],
    ["M9", 173.4380, 322.000],
    ["M9", 173.4380, 325.000],
    ["M9", 173.4380, 328.000],
    ["M9", 173.4380, 331.000],
    ["M9", 229.6880, 69.000],
    ["M9", 229.6880, 72.000],
    ["M9", 229.6880, 75.000],
    ["M9", 229.6880, 78.000],
    ["M9", 229.6880, 81.000],
    ["M9", 223.4380, 69.000],
    ["M9", 223.4380, 72.000],
    ["M9", 223.4380, 75.000],
    ["M9", 223.4380, 78.000],
    ["M9", 223.4380, 81.000],
    ["M9", 229.6880, 169.000],
    ["M9", 229.6880, 172.000],
    ["M9", 229.6880, 175.000],
    ["M9", 229.6880, 178.000],
    ["M9", 229.6880, 181.000],
    ["M9", 223.4380, 169.000],
    ["M9", 223.4380, 172.000],
    ["M9", 223.4380, 175.000],
    ["M9", 223.4380, 178.000],
    ["M9", 223.4380, 181.000],
    ["M9", 229.6880, 269.000],
    ["M9", 229.6880, 272.000],
    ["M9", 229.6880, 275.000],
    ["M9", 229.6880, 278.000],
    ["M9", 229.6880, 281.000],
    ["M9", 223.4380, 269.000],
    ["M9", 223.4380, 272.000],
    ["M9", 223.4380, 275.000],
    ["M9", 223.4380, 278.000],
    ["M9", 223.4380, 281.000],
    ["M9", 279.6880, 19.000],
    ["M9", 279.6880, 22.000],
    ["M9", 279.6880, 25.000],
    ["M9", 279.6880, 28.000],
    ["M9", 279.6880, 31.000],
    ["M9", 273.4380, 19.000],
    ["M9", 273.4380, 22.000],
    ["M9", 273.4380, 25.000],
    ["M9", 273.4380, 28.000],
    ["M9", 273.4380, 31.000],
    ["M9", 279.6880, 119.000],
    ["M9", 279.6880, 122.000],
    ["M9", 279.6880, 125.000],
    ["M9", 279.6880, 128.000],
    ["M9", 279.6880, 131.000],
    ["M9", 273.4380, 119.000],
    ["M9", 273.4380, 122.000],
    ["M9", 273.4380, 125.000],
    ["M9", 273.4380, 128.000],
    ["M9", 273.4380, 131.000],
    ["M9", 279.6880, 219.000],
    ["M9", 279.6880, 222.000],
    ["M9", 279.6880, 225.000],
    ["M9", 279.6880, 228.000],
    ["M9", 279.6880, 231.000],
    ["M9", 273.4380, 219.000],
    ["M9", 273.4380, 222.000],
    ["M9", 273.4380, 225.000],
    ["M9", 273.4380, 228.000],
    ["M9", 273.4380, 231.000],
    ["M9", 279.6880, 319.000],
    ["M9", 279.6880, 322.000],
    ["M9", 279.6880, 325.000],
    ["M9", 279.6880, 328.000],
    ["M9", 279.6880, 331.000],
    ["M9", 273.4380, 319.000],
    ["M9", 273.4380, 322.000],
    ["M9", 273.4380, 325.000],
    ["M9", 273.4380, 328.000],
    ["M9", 273.4380, 331.000],
    ["M9", 329.6880, 69.000],
    ["M9", 329.6880, 72.000],
    ["M9", 329.6880, 75.000],
    ["M9", 329.6880, 78.000],
    ["M9", 329.6880, 81.000],
    ["M9", 323.4380, 69.000],
    ["M9", 323.4380, 72.000],
    ["M9", 323.4380, 75.000],
    ["M9", 323.4380, 78.000],
    ["M9", 323.4380, 81.000],
    ["M9", 329.6880, 169.000],
    ["M9", 329.6880, 172.000],
    ["M9", 329.6880, 175.000],
    ["M9", 329.6880, 178.000],
    ["M9", 329.6880, 181.000],
    ["M9", 323.4380, 169.000],
    ["M9", 323.4380, 172.000],
    ["M9", 323.4380, 175.000],
    ["M9", 323.4380, 178.000],
    ["M9", 323.4380, 181.000],
    ["M9", 329.6880, 269.000],
    ["M9", 329.6880, 272.000],
    ["M9", 329.6880, 275.000],
    ["M9", 329.6880, 278.000],
    ["M9", 329.6880, 281.000],
    ["M9", 323.4380, 269.000],
    ["M9", 323.4380, 272.000],
    ["M9", 323.4380, 275.000],
    ["M9", 323.4380, 278.000],
    ["M9", 323.4380, 281.000],
    ["M9", 379.6880, 19.000],
    ["M9", 379.6880, 22.000],
    ["M9", 379.6880, 25.000],
    ["M9", 379.6880, 28.000],
    ["M9", 379.6880, 31.000],
    ["M9", 373.4380, 19.000],
    ["M9", 373.4380, 22.000],
    ["M9", 373.4380, 25.000],
    ["M9", 373.4380, 28.000],
    ["M9", 373.4380, 31.000],
    ["M9", 379.6880, 119.000],
    ["M9", 379.6880, 122.000],
    ["M9", 379.6880, 125.000],
    ["M9", 379.6880, 128.000],
    ["M9", 379.6880, 131.000],
    ["M9", 373.4380, 119.000],
    ["M9", 373.4380, 122.000],
    ["M9", 373.4380, 125.000],
    ["M9", 373.4380, 128.000],
    ["M9", 373.4380, 131.000],
    ["M9", 429.6880, 69.000],
    ["M9", 429.6880, 72.000],
    ["M9", 429.6880, 75.000],
    ["M9", 429.6880, 78.000],
    ["M9", 429.6880, 81.000],
    ["M9", 423.4380, 69.000],
    ["M9", 423.4380, 72.000],
    ["M9", 423.4380, 75.000],
    ["M9", 423.4380, 78.000],
    ["M9", 423.4380, 81.000],
    ["M9", 479.6880, 19.000],
    ["M9", 479.6880, 22.000],
    ["M9", 479.6880, 25.000],
    ["M9", 479.6880, 28.000],
    ["M9", 479.6880, 31.000],
    ["M9", 473.4380, 19.000],
    ["M9", 473.4380, 22.000],
    ["M9", 473.4380, 25.000],
    ["M9", 473.4380, 28.000],
    ["M9", 473.4380, 31.000],
    ["M9", 479.6880, 119.000],
    ["M9", 479.6880, 122.000],
    ["M9", 479.6880, 125.000],
    ["M9", 479.6880, 128.000],
    ["M9", 479.6880, 131.000],
    ["M9", 473.4380, 119.000],
    ["M9", 473.4380, 122.000],
    ["M9", 473.4380, 125.000],
    ["M9", 473.4380, 128.000],
    ["M9", 473.4380, 131.000],
    ["M9", 529.6880, 69.000],
    ["M9", 529.6880, 72.000],
    ["M9", 529.6880, 75.000],
    ["M9", 529.6880, 78.000],
    ["M9", 529.6880, 81.000],
    ["M9", 523.4380, 69.000],
    ["M9", 523.4380, 72.000],
    ["M9", 523.4380, 75.000],
    ["M9", 523.4380, 78.000],
    ["M9", 523.4380, 81.000],
    ["M9", 579.6880, 19.000],
    ["M9", 579.6880, 22.000],
    ["M9", 579.6880, 25.000],
    ["M9", 579.6880, 28.000],
    ["M9", 579.6880, 31.000],
    ["M9", 573.4380, 19.000],
    ["M9", 573.4380, 22.000],
    ["M9", 573.4380, 25.000],
    ["M9", 573.4380, 28.000],
    ["M9", 573.4380, 31.000],
    ["M9", 579.6880, 119.000],
    ["M9", 579.6880, 122.000],
    ["M9", 579.6880, 125.000],
    ["M9", 579.6880, 128.000],
    ["M9", 579.6880, 131.000],
    ["M9", 573.4380, 119.000],
    ["M9", 573.4380, 122.000],
    ["M9", 573.4380, 125.000],
    ["M9", 573.4380, 128.000],
    ["M9", 573.4380, 131.000],
    ["M9", 629.6880, 69.000],
    ["M9", 629.6880, 72.000],
    ["M9", 629.6880, 75.000],
    ["M9", 629.6880, 78.000],
    ["M9", 629.6880, 81.000],
    ["M9", 623.4380, 69.000],
    ["M9", 623.4380, 72.000],
    ["M9", 623.4380, 75.000],
    ["M9", 623.4380, 78.000],
    ["M9", 623.4380, 81.000],
]
