[power.sources]
VDD = [
    ["M9", 14.280, 15.000],
    ["M9", 14.280, 20.000],
    ["M9", 14.280, 25.000],
    ["M9", 14.280, 55.000],
    ["M9", 14.280, 60.000],
    ["M9", 14.280, 65.000],
    ["M9", 14.280, 95.000],
    ["M9", 14.280, 100.000],
    ["M9", 14.280, 105.000],
    ["M9", 14.280, 135.000],
    ["M9", 14.280, 140.000],
    ["M9", 14.280, 145.000],
    ["M9", 14.280, 175.000],
    ["M9", 14.280, 180.000],
    ["M9", 14.280, 185.000],
    ["M9", 54.280, 15.000],
    ["M9", 54.280, 20.000],
    ["M9", 54.280, 25.000],
    ["M9", 54.280, 55.000],
    ["M9", 54.280, 60.000],
    ["M9", 54.280, 65.000],
    ["M9", 54.280, 95.000],
    ["M9", 54.280, 100.000],
    ["M9", 54.280, 105.000],
    ["M9", 54.280, 135.000],
    ["M9", 54.280, 140.000],
    ["M9", 54.280, 145.000],
    ["M9", 54.280, 175.000],
    ["M9", 54.280, 180.000],
    ["M9", 54.280, 185.000],
    ["M9", 94.280, 15.000],
    ["M9", 94.280, 20.000],
    ["M9", 94.280, 25.000],
    ["M9", 94.280, 55.000],
    ["M9", 94.280, 60.000],
    ["M9", 94.280, 65.000],
    ["M9", 94.280, 95.000],
    ["M9", 94.280, 100.000],
    ["M9", 94.280, 105.000],
    ["M9", 94.280, 135.000],
    ["M9", 94.280, 140.000],
    ["M9", 94.280, 145.000],
    ["M9", 94.280, 175.000],
    ["M9", 94.280, 180.000],
    ["M9", 94.280, 185.000],
    ["M9", 134.280, 15.000],
    ["M9", 134.280, 20.000],
    ["M9", 134.280, 25.000],
    ["M9", 134.280, 55.000],
    ["M9", 134.280, 60.000],
    ["M9", 134.280, 65.000],
    ["M9", 134.280, 95.000],
    ["M9", 134.280, 100.000],
    ["M9", 134.280, 105.000],
    ["M9", 134.280, 135.000],
    ["M9", 134.280, 140.000],
    ["M9", 134.280, 145.000],
    ["M9", 134.280, 175.000],
    ["M9", 134.280, 180.000],
    ["M9", 134.280, 185.000],
    ["M9", 174.280, 15.000],
    ["M9", 174.280, 20.000],
    ["M9", 174.280, 25.000],
    ["M9", 174.280, 55.000],
    ["M9", 174.280, 60.000],
    ["M9", 174.280, 65.000],
    ["M9", 174.280, 95.000],
    ["M9", 174.280, 100.000],
    ["M9", 174.280, 105.000],
    ["M9", 174.280, 135.000],
    ["M9", 174.280, 140.000],
    ["M9", 174.280, 145.000],
    ["M9", 174.280, 175.000],
    ["M9", 174.280, 180.000],
    ["M9", 174.280, 185.000],
    ["M9", 214.280, 15.000],
    ["M9", 214.280, 20.000],
    ["M9", 214.280, 25.000],
    ["M9", 214.280, 55.000],
    ["M9", 214.280, 60.000],
    ["M9", 214.280, 65.000],
    ["M9", 214.280, 95.000],
    ["M9", 214.280, 100.000],
    ["M9", 214.280, 105.000],
    ["M9", 214.280, 135.000],
    ["M9", 214.280, 140.000],
    ["M9", 214.280, 145.000],
    ["M9", 214.280, 175.000],
    ["M9", 214.280, 180.000],
    ["M9", 214.280, 185.000],
    ["M9", 254.280, 15.000],
    ["M9", 254.280, 20.000],
    ["M9", 254.280, 25.000],
    ["M9", 254.280, 55.000],
    ["M9", 254.280, 60.000],
    ["M9", 254.280, 65.000],
    ["M9", 254.280, 95.000],
    ["M9", 254.280, 100.000],
    ["M9", 254.280, 105.000],
    ["M9", 254.280, 135.000],
    ["M9", 254.280, 140.000],
    ["M9", 254.280, 145.000],
    ["M9", 254.280, 175.000],
    ["M9", 254.280, 180.000],
    ["M9", 254.280, 185.000],
    ["M9", 294.280, 15.000],
    ["M9", 294.280, 20.000],
    ["M9", 294.280, 25.000],
    ["M9", 294.280, 55.000],
    ["M9", 294.280, 60.000],
    ["M9", 294.280, 65.000],
    ["M9", 294.280, 95.000],
    ["M9", 294.280, 100.000],
    ["M9", 294.280, 105.000],
    ["M9", 294.280, 135.000],
    ["M9", 294.280, 140.000],
    ["M9", 294.280, 145.000],
    ["M9", 294.280, 175.000],
    ["M9", 294.280, 180.000],
    ["M9", 294.280, 185.000],
]
VSS = [
    ["M9", 31.080, 35.000],
    ["M9", 31.080, 40.000],
    ["M9", 31.080, 45.000],
    ["M9", 31.080, 75.000],
    ["M9", 31.080, 80.000],
    ["M9", 31.080, 85.000],
    ["M9", 31.080, 115.000],
    ["M9", 31.080, 120.000],
    ["M9", 31.080, 125.000],
    ["M9", 31.080, 155.000],
    ["M9", 31.080, 160.000],
    ["M9", 31.080, 165.000],
    ["M9", 71.080, 35.000],
    ["M9", 71.080, 40.000],
    ["M9", 71.080, 45.000],
    ["M9", 71.080, 75.000],
    ["M9", 71.080, 80.000],
    ["M9", 71.080, 85.000],
    ["M9", 71.080, 115.000],
    ["M9", 71.080, 120.000],
    ["M9", 71.080, 125.000],
    ["M9", 71.080, 155.000],
    ["M9", 71.080, 160.000],
    ["M9", 71.080, 165.000],
    ["M9", 111.080, 35.000],
    ["M9", 111.080, 40.000],
    ["M9", 111.080, 45.000],
    ["M9", 111.080, 75.000],
    ["M9", 111.080, 80.000],
    ["M9", 111.080, 85.000],
    ["M9", 111.080, 115.000],
    ["M9", 111.080, 120.000],
    ["M9", 111.080, 125.000],
    ["M9", 111.080, 155.000],
    ["M9", 111.080, 160.000],
    ["M9", 111.080, 165.000],
    ["M9", 151.080, 35.000],
    ["M9", 151.080, 40.000],
    ["M9", 151.080, 45.000],
    ["M9", 151.080, 75.000],
    ["M9", 151.080, 80.000],
    ["M9", 151.080, 85.000],
    ["M9", 151.080, 115.000],
    ["M9", 151.080, 120.000],
    ["M9", 151.080, 125.000],
    ["M9", 151.080, 155.000],
    ["M9", 151.080, 160.000],
    ["M9", 151.080, 165.000],
    ["M9", 191.080, 35.000],
    ["M9", 191.080, 40.000],
    ["M9", 191.080, 45.000],
    ["M9", 191.080, 75.000],
    ["M9", 191.080, 80.000],
    ["M9", 191.080, 85.000],
    ["M9", 191.080, 115.000],
    ["M9", 191.080, 120.000],
    ["M9", 191.080, 125.000],
    ["M9", 191.080, 155.000],
    ["M9", 191.080, 160.000],
    ["M9", 191.080, 165.000],
    ["M9", 231.080, 35.000],
    ["M9", 231.080, 40.000],
    ["M9", 231.080, 45.000],
    ["M9", 231.080, 75.000],
    ["M9", 231.080, 80.000],
    ["M9", 231.080, 85.000],
    ["M9", 231.080, 115.000],
    ["M9", 231.080, 120.000],
    ["M9", 231.080, 125.000],
    ["M9", 231.080, 155.000],
    ["M9", 231.080, 160.000],
    ["M9", 231.080, 165.000],
    ["M9", 271.080, 35.000],
    ["M9", 271.080, 40.000],
    ["M9", 271.080, 45.000],
    ["M9", 271.080, 75.000],
    ["M9", 271.080, 80.000],
    ["M9", 271.080, 85.000],
    ["M9", 271.080, 115.000],
    ["M9", 271.080, 120.000],
    ["M9", 271.080, 125.000],
    ["M9", 271.080, 155.000],
    ["M9", 271.080, 160.000],
    ["M9", 271.080, 165.000],
]
