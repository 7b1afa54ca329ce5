# Generated from build/cluster/results/asap7/cluster/base/bumps.toml, written by flow/cluster/bumps.tcl;
# regenerate with: make -f flow/cluster/Makefile floorplan && cp that file here (first line replaced).
[power]
sources.VDD = [["M9", 775.740, 15.000], ["M9", 775.740, 19.000], ["M9", 775.740, 23.000], ["M9", 775.740, 27.000], ["M9", 775.740, 31.000], ["M9", 775.740, 45.000], ["M9", 775.740, 49.000], ["M9", 775.740, 53.000], ["M9", 775.740, 57.000], ["M9", 775.740, 61.000], ["M9", 775.740, 75.000], ["M9", 775.740, 79.000], ["M9", 775.740, 83.000], ["M9", 775.740, 87.000], ["M9", 775.740, 91.000], ["M9", 775.740, 105.000], ["M9", 775.740, 109.000], ["M9", 775.740, 113.000], ["M9", 775.740, 117.000], ["M9", 775.740, 121.000], ["M9", 775.740, 135.000], ["M9", 775.740, 139.000], ["M9", 775.740, 143.000], ["M9", 775.740, 147.000], ["M9", 775.740, 151.000], ["M9", 775.740, 165.000], ["M9", 775.740, 169.000], ["M9", 775.740, 173.000], ["M9", 775.740, 177.000], ["M9", 775.740, 181.000], ["M9", 775.740, 195.000], ["M9", 775.740, 199.000], ["M9", 775.740, 203.000], ["M9", 775.740, 207.000], ["M9", 775.740, 211.000], ["M9", 745.740, 15.000], ["M9", 745.740, 19.000], ["M9", 745.740, 23.000], ["M9", 745.740, 27.000], ["M9", 745.740, 31.000], ["M9", 745.740, 45.000], ["M9", 745.740, 49.000], ["M9", 745.740, 53.000], ["M9", 745.740, 57.000], ["M9", 745.740, 61.000], ["M9", 745.740, 75.000], ["M9", 745.740, 79.000], ["M9", 745.740, 83.000], ["M9", 745.740, 87.000], ["M9", 745.740, 91.000], ["M9", 745.740, 105.000], ["M9", 745.740, 109.000], ["M9", 745.740, 113.000], ["M9", 745.740, 117.000], ["M9", 745.740, 121.000], ["M9", 745.740, 135.000], ["M9", 745.740, 139.000], ["M9", 745.740, 143.000], ["M9", 745.740, 147.000], ["M9", 745.740, 151.000], ["M9", 745.740, 165.000], ["M9", 745.740, 169.000], ["M9", 745.740, 173.000], ["M9", 745.740, 177.000], ["M9", 745.740, 181.000], ["M9", 745.740, 195.000], ["M9", 745.740, 199.000], ["M9", 745.740, 203.000], ["M9", 745.740, 207.000], ["M9", 745.740, 211.000], ["M9", 715.740, 15.000], ["M9", 715.740, 19.000], ["M9", 715.740, 23.000], ["M9", 715.740, 27.000], ["M9", 715.740, 31.000], ["M9", 715.740, 45.000], ["M9", 715.740, 49.000], ["M9", 715.740, 53.000], ["M9", 715.740, 57.000], ["M9", 715.740, 61.000], ["M9", 715.740, 75.000], ["M9", 715.740, 79.000], ["M9", 715.740, 83.000], ["M9", 715.740, 87.000], ["M9", 715.740, 91.000], ["M9", 715.740, 105.000], ["M9", 715.740, 109.000], ["M9", 715.740, 113.000], ["M9", 715.740, 117.000], ["M9", 715.740, 121.000], ["M9", 715.740, 135.000], ["M9", 715.740, 139.000], ["M9", 715.740, 143.000], ["M9", 715.740, 147.000], ["M9", 715.740, 151.000], ["M9", 715.740, 165.000], ["M9", 715.740, 169.000], ["M9", 715.740, 173.000], ["M9", 715.740, 177.000], ["M9", 715.740, 181.000], ["M9", 715.740, 195.000], ["M9", 715.740, 199.000], ["M9", 715.740, 203.000], ["M9", 715.740, 207.000], ["M9", 715.740, 211.000], ["M9", 685.740, 15.000], ["M9", 685.740, 19.000], ["M9", 685.740, 23.000], ["M9", 685.740, 27.000], ["M9", 685.740, 31.000], ["M9", 685.740, 45.000], ["M9", 685.740, 49.000], ["M9", 685.740, 53.000], ["M9", 685.740, 57.000], ["M9", 685.740, 61.000], ["M9", 685.740, 75.000], ["M9", 685.740, 79.000], ["M9", 685.740, 83.000], ["M9", 685.740, 87.000], ["M9", 685.740, 91.000], ["M9", 685.740, 105.000], ["M9", 685.740, 109.000], ["M9", 685.740, 113.000], ["M9", 685.740, 117.000], ["M9", 685.740, 121.000], ["M9", 685.740, 135.000], ["M9", 685.740, 139.000], ["M9", 685.740, 143.000], ["M9", 685.740, 147.000], ["M9", 685.740, 151.000], ["M9", 685.740, 165.000], ["M9", 685.740, 169.000], ["M9", 685.740, 173.000], ["M9", 685.740, 177.000], ["M9", 685.740, 181.000], ["M9", 685.740, 195.000], ["M9", 685.740, 199.000], ["M9", 685.740, 203.000], ["M9", 685.740, 207.000], ["M9", 685.740, 211.000], ["M9", 655.740, 15.000], ["M9", 655.740, 19.000], ["M9", 655.740, 23.000], ["M9", 655.740, 27.000], ["M9", 655.740, 31.000], ["M9", 655.740, 45.000], ["M9", 655.740, 49.000], ["M9", 655.740, 53.000], ["M9", 655.740, 57.000], ["M9", 655.740, 61.000], ["M9", 655.740, 75.000], ["M9", 655.740, 79.000], ["M9", 655.740, 83.000], ["M9", 655.740, 87.000], ["M9", 655.740, 91.000], ["M9", 655.740, 105.000], ["M9", 655.740, 109.000], ["M9", 655.740, 113.000], ["M9", 655.740, 117.000], ["M9", 655.740, 121.000], ["M9", 655.740, 135.000], ["M9", 655.740, 139.000], ["M9", 655.740, 143.000], ["M9", 655.740, 147.000], ["M9", 655.740, 151.000], ["M9", 655.740, 165.000], ["M9", 655.740, 169.000], ["M9", 655.740, 173.000], ["M9", 655.740, 177.000], ["M9", 655.740, 181.000], ["M9", 655.740, 195.000], ["M9", 655.740, 199.000], ["M9", 655.740, 203.000], ["M9", 655.740, 207.000], ["M9", 655.740, 211.000], ["M9", 625.740, 15.000], ["M9", 625.740, 19.000], ["M9", 625.740, 23.000], ["M9", 625.740, 27.000], ["M9", 625.740, 31.000], ["M9", 625.740, 45.000], ["M9", 625.740, 49.000], ["M9", 625.740, 53.000], ["M9", 625.740, 57.000], ["M9", 625.740, 61.000], ["M9", 625.740, 75.000], ["M9", 625.740, 79.000], ["M9", 625.740, 83.000], ["M9", 625.740, 87.000], ["M9", 625.740, 91.000], ["M9", 625.740, 105.000], ["M9", 625.740, 109.000], ["M9", 625.740, 113.000], ["M9", 625.740, 117.000], ["M9", 625.740, 121.000], ["M9", 625.740, 135.000], ["M9", 625.740, 139.000], ["M9", 625.740, 143.000], ["M9", 625.740, 147.000], ["M9", 625.740, 151.000], ["M9", 625.740, 165.000], ["M9", 625.740, 169.000], ["M9", 625.740, 173.000], ["M9", 625.740, 177.000], ["M9", 625.740, 181.000], ["M9", 625.740, 195.000], ["M9", 625.740, 199.000], ["M9", 625.740, 203.000], ["M9", 625.740, 207.000], ["M9", 625.740, 211.000], ["M9", 595.740, 15.000], ["M9", 595.740, 19.000], ["M9", 595.740, 23.000], ["M9", 595.740, 27.000], ["M9", 595.740, 31.000], ["M9", 595.740, 45.000], ["M9", 595.740, 49.000], ["M9", 595.740, 53.000], ["M9", 595.740, 57.000], ["M9", 595.740, 61.000], ["M9", 595.740, 75.000], ["M9", 595.740, 79.000], ["M9", 595.740, 83.000], ["M9", 595.740, 87.000], ["M9", 595.740, 91.000], ["M9", 595.740, 105.000], ["M9", 595.740, 109.000], ["M9", 595.740, 113.000], ["M9", 595.740, 117.000], ["M9", 595.740, 121.000], ["M9", 595.740, 135.000], ["M9", 595.740, 139.000], ["M9", 595.740, 143.000], ["M9", 595.740, 147.000], ["M9", 595.740, 151.000], ["M9", 595.740, 165.000], ["M9", 595.740, 169.000], ["M9", 595.740, 173.000], ["M9", 595.740, 177.000], ["M9", 595.740, 181.000], ["M9", 595.740, 195.000], ["M9", 595.740, 199.000], ["M9", 595.740, 203.000], ["M9", 595.740, 207.000], ["M9", 595.740, 211.000], ["M9", 565.740, 15.000], ["M9", 565.740, 19.000], ["M9", 565.740, 23.000], ["M9", 565.740, 27.000], ["M9", 565.740, 31.000], ["M9", 565.740, 45.000], ["M9", 565.740, 49.000], ["M9", 565.740, 53.000], ["M9", 565.740, 57.000], ["M9", 565.740, 61.000], ["M9", 565.740, 75.000], ["M9", 565.740, 79.000], ["M9", 565.740, 83.000], ["M9", 565.740, 87.000], ["M9", 565.740, 91.000], ["M9", 565.740, 105.000], ["M9", 565.740, 109.000], ["M9", 565.740, 113.000], ["M9", 565.740, 117.000], ["M9", 565.740, 121.000], ["M9", 565.740, 135.000], ["M9", 565.740, 139.000], ["M9", 565.740, 143.000], ["M9", 565.740, 147.000], ["M9", 565.740, 151.000], ["M9", 565.740, 165.000], ["M9", 565.740, 169.000], ["M9", 565.740, 173.000], ["M9", 565.740, 177.000], ["M9", 565.740, 181.000], ["M9", 565.740, 195.000], ["M9", 565.740, 199.000], ["M9", 565.740, 203.000], ["M9", 565.740, 207.000], ["M9", 565.740, 211.000], ["M9", 535.740, 15.000], ["M9", 535.740, 19.000], ["M9", 535.740, 23.000], ["M9", 535.740, 27.000], ["M9", 535.740, 31.000], ["M9", 535.740, 45.000], ["M9", 535.740, 49.000], ["M9", 535.740, 53.000], ["M9", 535.740, 57.000], ["M9", 535.740, 61.000], ["M9", 535.740, 75.000], ["M9", 535.740, 79.000], ["M9", 535.740, 83.000], ["M9", 535.740, 87.000], ["M9", 535.740, 91.000], ["M9", 535.740, 105.000], ["M9", 535.740, 109.000], ["M9", 535.740, 113.000], ["M9", 535.740, 117.000], ["M9", 535.740, 121.000], ["M9", 535.740, 135.000], ["M9", 535.740, 139.000], ["M9", 535.740, 143.000], ["M9", 535.740, 147.000], ["M9", 535.740, 151.000], ["M9", 535.740, 165.000], ["M9", 535.740, 169.000], ["M9", 535.740, 173.000], ["M9", 535.740, 177.000], ["M9", 535.740, 181.000], ["M9", 535.740, 195.000], ["M9", 535.740, 199.000], ["M9", 535.740, 203.000], ["M9", 535.740, 207.000], ["M9", 535.740, 211.000], ["M9", 505.740, 15.000], ["M9", 505.740, 19.000], ["M9", 505.740, 23.000], ["M9", 505.740, 27.000], ["M9", 505.740, 31.000], ["M9", 505.740, 45.000], ["M9", 505.740, 49.000], ["M9", 505.740, 53.000], ["M9", 505.740, 57.000], ["M9", 505.740, 61.000], ["M9", 505.740, 75.000], ["M9", 505.740, 79.000], ["M9", 505.740, 83.000], ["M9", 505.740, 87.000], ["M9", 505.740, 91.000], ["M9", 505.740, 105.000], ["M9", 505.740, 109.000], ["M9", 505.740, 113.000], ["M9", 505.740, 117.000], ["M9", 505.740, 121.000], ["M9", 505.740, 135.000], ["M9", 505.740, 139.000], ["M9", 505.740, 143.000], ["M9", 505.740, 147.000], ["M9", 505.740, 151.000], ["M9", 505.740, 165.000], ["M9", 505.740, 169.000], ["M9", 505.740, 173.000], ["M9", 505.740, 177.000], ["M9", 505.740, 181.000], ["M9", 505.740, 195.000], ["M9", 505.740, 199.000], ["M9", 505.740, 203.000], ["M9", 505.740, 207.000], ["M9", 505.740, 211.000], ["M9", 475.740, 15.000], ["M9", 475.740, 19.000], ["M9", 475.740, 23.000], ["M9", 475.740, 27.000], ["M9", 475.740, 31.000], ["M9", 475.740, 45.000], ["M9", 475.740, 49.000], ["M9", 475.740, 53.000], ["M9", 475.740, 57.000], ["M9", 475.740, 61.000], ["M9", 475.740, 75.000], ["M9", 475.740, 79.000], ["M9", 475.740, 83.000], ["M9", 475.740, 87.000], ["M9", 475.740, 91.000], ["M9", 475.740, 105.000], ["M9", 475.740, 109.000], ["M9", 475.740, 113.000], ["M9", 475.740, 117.000], ["M9", 475.740, 121.000], ["M9", 475.740, 135.000], ["M9", 475.740, 139.000], ["M9", 475.740, 143.000], ["M9", 475.740, 147.000], ["M9", 475.740, 151.000], ["M9", 475.740, 165.000], ["M9", 475.740, 169.000], ["M9", 475.740, 173.000], ["M9", 475.740, 177.000], ["M9", 475.740, 181.000], ["M9", 475.740, 195.000], ["M9", 475.740, 199.000], ["M9", 475.740, 203.000], ["M9", 475.740, 207.000], ["M9", 475.740, 211.000], ["M9", 445.740, 15.000], ["M9", 445.740, 19.000], ["M9", 445.740, 23.000], ["M9", 445.740, 27.000], ["M9", 445.740, 31.000], ["M9", 445.740, 45.000], ["M9", 445.740, 49.000], ["M9", 445.740, 53.000], ["M9", 445.740, 57.000], ["M9", 445.740, 61.000], ["M9", 445.740, 75.000], ["M9", 445.740, 79.000], ["M9", 445.740, 83.000], ["M9", 445.740, 87.000], ["M9", 445.740, 91.000], ["M9", 445.740, 105.000], ["M9", 445.740, 109.000], ["M9", 445.740, 113.000], ["M9", 445.740, 117.000], ["M9", 445.740, 121.000], ["M9", 445.740, 135.000], ["M9", 445.740, 139.000], ["M9", 445.740, 143.000], ["M9", 445.740, 147.000], ["M9", 445.740, 151.000], ["M9", 445.740, 165.000], ["M9", 445.740, 169.000], ["M9", 445.740, 173.000], ["M9", 445.740, 177.000], ["M9", 445.740, 181.000], ["M9", 445.740, 195.000], ["M9", 445.740, 199.000], ["M9", 445.740, 203.000], ["M9", 445.740, 207.000], ["M9", 445.740, 211.000], ["M9", 415.740, 15.000], ["M9", 415.740, 19.000], ["M9", 415.740, 23.000], ["M9", 415.740, 27.000], ["M9", 415.740, 31.000], ["M9", 415.740, 45.000], ["M9", 415.740, 49.000], ["M9", 415.740, 53.000], ["M9", 415.740, 57.000], ["M9", 415.740, 61.000], ["M9", 415.740, 75.000], ["M9", 415.740, 79.000], ["M9", 415.740, 83.000], ["M9", 415.740, 87.000], ["M9", 415.740, 91.000], ["M9", 415.740, 105.000], ["M9", 415.740, 109.000], ["M9", 415.740, 113.000], ["M9", 415.740, 117.000], ["M9", 415.740, 121.000], ["M9", 415.740, 135.000], ["M9", 415.740, 139.000], ["M9", 415.740, 143.000], ["M9", 415.740, 147.000], ["M9", 415.740, 151.000], ["M9", 415.740, 165.000], ["M9", 415.740, 169.000], ["M9", 415.740, 173.000], ["M9", 415.740, 177.000], ["M9", 415.740, 181.000], ["M9", 415.740, 195.000], ["M9", 415.740, 199.000], ["M9", 415.740, 203.000], ["M9", 415.740, 207.000], ["M9", 415.740, 211.000], ["M9", 385.740, 15.000], ["M9", 385.740, 19.000], ["M9", 385.740, 23.000], ["M9", 385.740, 27.000], ["M9", 385.740, 31.000], ["M9", 385.740, 45.000], ["M9", 385.740, 49.000], ["M9", 385.740, 53.000], ["M9", 385.740, 57.000], ["M9", 385.740, 61.000], ["M9", 385.740, 75.000], ["M9", 385.740, 79.000], ["M9", 385.740, 83.000], ["M9", 385.740, 87.000], ["M9", 385.740, 91.000], ["M9", 385.740, 105.000], ["M9", 385.740, 109.000], ["M9", 385.740, 113.000], ["M9", 385.740, 117.000], ["M9", 385.740, 121.000], ["M9", 385.740, 135.000], ["M9", 385.740, 139.000], ["M9", 385.740, 143.000], ["M9", 385.740, 147.000], ["M9", 385.740, 151.000], ["M9", 385.740, 165.000], ["M9", 385.740, 169.000], ["M9", 385.740, 173.000], ["M9", 385.740, 177.000], ["M9", 385.740, 181.000], ["M9", 385.740, 195.000], ["M9", 385.740, 199.000], ["M9", 385.740, 203.000], ["M9", 385.740, 207.000], ["M9", 385.740, 211.000], ["M9", 355.740, 15.000], ["M9", 355.740, 19.000], ["M9", 355.740, 23.000], ["M9", 355.740, 27.000], ["M9", 355.740, 31.000], ["M9", 355.740, 45.000], ["M9", 355.740, 49.000], ["M9", 355.740, 53.000], ["M9", 355.740, 57.000], ["M9", 355.740, 61.000], ["M9", 355.740, 75.000], ["M9", 355.740, 79.000], ["M9", 355.740, 83.000], ["M9", 355.740, 87.000], ["M9", 355.740, 91.000], ["M9", 355.740, 105.000], ["M9", 355.740, 109.000], ["M9", 355.740, 113.000], ["M9", 355.740, 117.000], ["M9", 355.740, 121.000], ["M9", 355.740, 135.000], ["M9", 355.740, 139.000], ["M9", 355.740, 143.000], ["M9", 355.740, 147.000], ["M9", 355.740, 151.000], ["M9", 355.740, 165.000], ["M9", 355.740, 169.000], ["M9", 355.740, 173.000], ["M9", 355.740, 177.000], ["M9", 355.740, 181.000], ["M9", 355.740, 195.000], ["M9", 355.740, 199.000], ["M9", 355.740, 203.000], ["M9", 355.740, 207.000], ["M9", 355.740, 211.000], ["M9", 325.740, 15.000], ["M9", 325.740, 19.000], ["M9", 325.740, 23.000], ["M9", 325.740, 27.000], ["M9", 325.740, 31.000], ["M9", 325.740, 45.000], ["M9", 325.740, 49.000], ["M9", 325.740, 53.000], ["M9", 325.740, 57.000], ["M9", 325.740, 61.000], ["M9", 325.740, 75.000], ["M9", 325.740, 79.000], ["M9", 325.740, 83.000], ["M9", 325.740, 87.000], ["M9", 325.740, 91.000], ["M9", 325.740, 105.000], ["M9", 325.740, 109.000], ["M9", 325.740, 113.000], ["M9", 325.740, 117.000], ["M9", 325.740, 121.000], ["M9", 325.740, 135.000], ["M9", 325.740, 139.000], ["M9", 325.740, 143.000], ["M9", 325.740, 147.000], ["M9", 325.740, 151.000], ["M9", 325.740, 165.000], ["M9", 325.740, 169.000], ["M9", 325.740, 173.000], ["M9", 325.740, 177.000], ["M9", 325.740, 181.000], ["M9", 325.740, 195.000], ["M9", 325.740, 199.000], ["M9", 325.740, 203.000], ["M9", 325.740, 207.000], ["M9", 325.740, 211.000], ["M9", 295.740, 15.000], ["M9", 295.740, 19.000], ["M9", 295.740, 23.000], ["M9", 295.740, 27.000], ["M9", 295.740, 31.000], ["M9", 295.740, 45.000], ["M9", 295.740, 49.000], ["M9", 295.740, 53.000], ["M9", 295.740, 57.000], ["M9", 295.740, 61.000], ["M9", 295.740, 75.000], ["M9", 295.740, 79.000], ["M9", 295.740, 83.000], ["M9", 295.740, 87.000], ["M9", 295.740, 91.000], ["M9", 295.740, 105.000], ["M9", 295.740, 109.000], ["M9", 295.740, 113.000], ["M9", 295.740, 117.000], ["M9", 295.740, 121.000], ["M9", 295.740, 135.000], ["M9", 295.740, 139.000], ["M9", 295.740, 143.000], ["M9", 295.740, 147.000], ["M9", 295.740, 151.000], ["M9", 295.740, 165.000], ["M9", 295.740, 169.000], ["M9", 295.740, 173.000], ["M9", 295.740, 177.000], ["M9", 295.740, 181.000], ["M9", 295.740, 195.000], ["M9", 295.740, 199.000], ["M9", 295.740, 203.000], ["M9", 295.740, 207.000], ["M9", 295.740, 211.000], ["M9", 265.740, 15.000], ["M9", 265.740, 19.000], ["M9", 265.740, 23.000], ["M9", 265.740, 27.000], ["M9", 265.740, 31.000], ["M9", 265.740, 45.000], ["M9", 265.740, 49.000], ["M9", 265.740, 53.000], ["M9", 265.740, 57.000], ["M9", 265.740, 61.000], ["M9", 265.740, 75.000], ["M9", 265.740, 79.000], ["M9", 265.740, 83.000], ["M9", 265.740, 87.000], ["M9", 265.740, 91.000], ["M9", 265.740, 105.000], ["M9", 265.740, 109.000], ["M9", 265.740, 113.000], ["M9", 265.740, 117.000], ["M9", 265.740, 121.000], ["M9", 265.740, 135.000], ["M9", 265.740, 139.000], ["M9", 265.740, 143.000], ["M9", 265.740, 147.000], ["M9", 265.740, 151.000], ["M9", 265.740, 165.000], ["M9", 265.740, 169.000], ["M9", 265.740, 173.000], ["M9", 265.740, 177.000], ["M9", 265.740, 181.000], ["M9", 265.740, 195.000], ["M9", 265.740, 199.000], ["M9", 265.740, 203.000], ["M9", 265.740, 207.000], ["M9", 265.740, 211.000], ["M9", 235.740, 15.000], ["M9", 235.740, 19.000], ["M9", 235.740, 23.000], ["M9", 235.740, 27.000], ["M9", 235.740, 31.000], ["M9", 235.740, 45.000], ["M9", 235.740, 49.000], ["M9", 235.740, 53.000], ["M9", 235.740, 57.000], ["M9", 235.740, 61.000], ["M9", 235.740, 75.000], ["M9", 235.740, 79.000], ["M9", 235.740, 83.000], ["M9", 235.740, 87.000], ["M9", 235.740, 91.000], ["M9", 235.740, 105.000], ["M9", 235.740, 109.000], ["M9", 235.740, 113.000], ["M9", 235.740, 117.000], ["M9", 235.740, 121.000], ["M9", 235.740, 135.000], ["M9", 235.740, 139.000], ["M9", 235.740, 143.000], ["M9", 235.740, 147.000], ["M9", 235.740, 151.000], ["M9", 235.740, 165.000], ["M9", 235.740, 169.000], ["M9", 235.740, 173.000], ["M9", 235.740, 177.000], ["M9", 235.740, 181.000], ["M9", 235.740, 195.000], ["M9", 235.740, 199.000], ["M9", 235.740, 203.000], ["M9", 235.740, 207.000], ["M9", 235.740, 211.000], ["M9", 205.740, 15.000], ["M9", 205.740, 19.000], ["M9", 205.740, 23.000], ["M9", 205.740, 27.000], ["M9", 205.740, 31.000], ["M9", 205.740, 45.000], ["M9", 205.740, 49.000], ["M9", 205.740, 53.000], ["M9", 205.740, 57.000], ["M9", 205.740, 61.000], ["M9", 205.740, 75.000], ["M9", 205.740, 79.000], ["M9", 205.740, 83.000], ["M9", 205.740, 87.000], ["M9", 205.740, 91.000], ["M9", 205.740, 105.000], ["M9", 205.740, 109.000], ["M9", 205.740, 113.000], ["M9", 205.740, 117.000], ["M9", 205.740, 121.000], ["M9", 205.740, 135.000], ["M9", 205.740, 139.000], ["M9", 205.740, 143.000], ["M9", 205.740, 147.000], ["M9", 205.740, 151.000], ["M9", 205.740, 165.000], ["M9", 205.740, 169.000], ["M9", 205.740, 173.000], ["M9", 205.740, 177.000], ["M9", 205.740, 181.000], ["M9", 205.740, 195.000], ["M9", 205.740, 199.000], ["M9", 205.740, 203.000], ["M9", 205.740, 207.000], ["M9", 205.740, 211.000], ["M9", 175.740, 15.000], ["M9", 175.740, 19.000], ["M9", 175.740, 23.000], ["M9", 175.740, 27.000], ["M9", 175.740, 31.000], ["M9", 175.740, 45.000], ["M9", 175.740, 49.000], ["M9", 175.740, 53.000], ["M9", 175.740, 57.000], ["M9", 175.740, 61.000], ["M9", 175.740, 75.000], ["M9", 175.740, 79.000], ["M9", 175.740, 83.000], ["M9", 175.740, 87.000], ["M9", 175.740, 91.000], ["M9", 175.740, 105.000], ["M9", 175.740, 109.000], ["M9", 175.740, 113.000], ["M9", 175.740, 117.000], ["M9", 175.740, 121.000], ["M9", 175.740, 135.000], ["M9", 175.740, 139.000], ["M9", 175.740, 143.000], ["M9", 175.740, 147.000], ["M9", 175.740, 151.000], ["M9", 175.740, 165.000], ["M9", 175.740, 169.000], ["M9", 175.740, 173.000], ["M9", 175.740, 177.000], ["M9", 175.740, 181.000], ["M9", 175.740, 195.000], ["M9", 175.740, 199.000], ["M9", 175.740, 203.000], ["M9", 175.740, 207.000], ["M9", 175.740, 211.000], ["M9", 145.740, 15.000], ["M9", 145.740, 19.000], ["M9", 145.740, 23.000], ["M9", 145.740, 27.000], ["M9", 145.740, 31.000], ["M9", 145.740, 45.000], ["M9", 145.740, 49.000], ["M9", 145.740, 53.000], ["M9", 145.740, 57.000], ["M9", 145.740, 61.000], ["M9", 145.740, 75.000], ["M9", 145.740, 79.000], ["M9", 145.740, 83.000], ["M9", 145.740, 87.000], ["M9", 145.740, 91.000], ["M9", 145.740, 105.000], ["M9", 145.740, 109.000], ["M9", 145.740, 113.000], ["M9", 145.740, 117.000], ["M9", 145.740, 121.000], ["M9", 145.740, 135.000], ["M9", 145.740, 139.000], ["M9", 145.740, 143.000], ["M9", 145.740, 147.000], ["M9", 145.740, 151.000], ["M9", 145.740, 165.000], ["M9", 145.740, 169.000], ["M9", 145.740, 173.000], ["M9", 145.740, 177.000], ["M9", 145.740, 181.000], ["M9", 145.740, 195.000], ["M9", 145.740, 199.000], ["M9", 145.740, 203.000], ["M9", 145.740, 207.000], ["M9", 145.740, 211.000], ["M9", 115.740, 15.000], ["M9", 115.740, 19.000], ["M9", 115.740, 23.000], ["M9", 115.740, 27.000], ["M9", 115.740, 31.000], ["M9", 115.740, 45.000], ["M9", 115.740, 49.000], ["M9", 115.740, 53.000], ["M9", 115.740, 57.000], ["M9", 115.740, 61.000], ["M9", 115.740, 75.000], ["M9", 115.740, 79.000], ["M9", 115.740, 83.000], ["M9", 115.740, 87.000], ["M9", 115.740, 91.000], ["M9", 115.740, 105.000], ["M9", 115.740, 109.000], ["M9", 115.740, 113.000], ["M9", 115.740, 117.000], ["M9", 115.740, 121.000], ["M9", 115.740, 135.000], ["M9", 115.740, 139.000], ["M9", 115.740, 143.000], ["M9", 115.740, 147.000], ["M9", 115.740, 151.000], ["M9", 115.740, 165.000], ["M9", 115.740, 169.000], ["M9", 115.740, 173.000], ["M9", 115.740, 177.000], ["M9", 115.740, 181.000], ["M9", 115.740, 195.000], ["M9", 115.740, 199.000], ["M9", 115.740, 203.000], ["M9", 115.740, 207.000], ["M9", 115.740, 211.000], ["M9", 85.740, 15.000], ["M9", 85.740, 19.000], ["M9", 85.740, 23.000], ["M9", 85.740, 27.000], ["M9", 85.740, 31.000], ["M9", 85.740, 45.000], ["M9", 85.740, 49.000], ["M9", 85.740, 53.000], ["M9", 85.740, 57.000], ["M9", 85.740, 61.000], ["M9", 85.740, 75.000], ["M9", 85.740, 79.000], ["M9", 85.740, 83.000], ["M9", 85.740, 87.000], ["M9", 85.740, 91.000], ["M9", 85.740, 105.000], ["M9", 85.740, 109.000], ["M9", 85.740, 113.000], ["M9", 85.740, 117.000], ["M9", 85.740, 121.000], ["M9", 85.740, 135.000], ["M9", 85.740, 139.000], ["M9", 85.740, 143.000], ["M9", 85.740, 147.000], ["M9", 85.740, 151.000], ["M9", 85.740, 165.000], ["M9", 85.740, 169.000], ["M9", 85.740, 173.000], ["M9", 85.740, 177.000], ["M9", 85.740, 181.000], ["M9", 85.740, 195.000], ["M9", 85.740, 199.000], ["M9", 85.740, 203.000], ["M9", 85.740, 207.000], ["M9", 85.740, 211.000], ["M9", 55.740, 15.000], ["M9", 55.740, 19.000], ["M9", 55.740, 23.000], ["M9", 55.740, 27.000], ["M9", 55.740, 31.000], ["M9", 55.740, 45.000], ["M9", 55.740, 49.000], ["M9", 55.740, 53.000], ["M9", 55.740, 57.000], ["M9", 55.740, 61.000], ["M9", 55.740, 75.000], ["M9", 55.740, 79.000], ["M9", 55.740, 83.000], ["M9", 55.740, 87.000], ["M9", 55.740, 91.000], ["M9", 55.740, 105.000], ["M9", 55.740, 109.000], ["M9", 55.740, 113.000], ["M9", 55.740, 117.000], ["M9", 55.740, 121.000], ["M9", 55.740, 135.000], ["M9", 55.740, 139.000], ["M9", 55.740, 143.000], ["M9", 55.740, 147.000], ["M9", 55.740, 151.000], ["M9", 55.740, 165.000], ["M9", 55.740, 169.000], ["M9", 55.740, 173.000], ["M9", 55.740, 177.000], ["M9", 55.740, 181.000], ["M9", 55.740, 195.000], ["M9", 55.740, 199.000], ["M9", 55.740, 203.000], ["M9", 55.740, 207.000], ["M9", 55.740, 211.000], ["M9", 25.740, 15.000], ["M9", 25.740, 19.000], ["M9", 25.740, 23.000], ["M9", 25.740, 27.000], ["M9", 25.740, 31.000], ["M9", 25.740, 45.000], ["M9", 25.740, 49.000], ["M9", 25.740, 53.000], ["M9", 25.740, 57.000], ["M9", 25.740, 61.000], ["M9", 25.740, 75.000], ["M9", 25.740, 79.000], ["M9", 25.740, 83.000], ["M9", 25.740, 87.000], ["M9", 25.740, 91.000], ["M9", 25.740, 105.000], ["M9", 25.740, 109.000], ["M9", 25.740, 113.000], ["M9", 25.740, 117.000], ["M9", 25.740, 121.000], ["M9", 25.740, 135.000], ["M9", 25.740, 139.000], ["M9", 25.740, 143.000], ["M9", 25.740, 147.000], ["M9", 25.740, 151.000], ["M9", 25.740, 165.000], ["M9", 25.740, 169.000], ["M9", 25.740, 173.000], ["M9", 25.740, 177.000], ["M9", 25.740, 181.000], ["M9", 25.740, 195.000], ["M9", 25.740, 199.000], ["M9", 25.740, 203.000], ["M9", 25.740, 207.000], ["M9", 25.740, 211.000]]
sources.VSS = [["M9", 760.740, 0.000], ["M9", 760.740, 4.000], ["M9", 760.740, 8.000], ["M9", 760.740, 12.000], ["M9", 760.740, 16.000], ["M9", 760.740, 30.000], ["M9", 760.740, 34.000], ["M9", 760.740, 38.000], ["M9", 760.740, 42.000], ["M9", 760.740, 46.000], ["M9", 760.740, 60.000], ["M9", 760.740, 64.000], ["M9", 760.740, 68.000], ["M9", 760.740, 72.000], ["M9", 760.740, 76.000], ["M9", 760.740, 90.000], ["M9", 760.740, 94.000], ["M9", 760.740, 98.000], ["M9", 760.740, 102.000], ["M9", 760.740, 106.000], ["M9", 760.740, 120.000], ["M9", 760.740, 124.000], ["M9", 760.740, 128.000], ["M9", 760.740, 132.000], ["M9", 760.740, 136.000], ["M9", 760.740, 150.000], ["M9", 760.740, 154.000], ["M9", 760.740, 158.000], ["M9", 760.740, 162.000], ["M9", 760.740, 166.000], ["M9", 760.740, 180.000], ["M9", 760.740, 184.000], ["M9", 760.740, 188.000], ["M9", 760.740, 192.000], ["M9", 760.740, 196.000], ["M9", 730.740, 0.000], ["M9", 730.740, 4.000], ["M9", 730.740, 8.000], ["M9", 730.740, 12.000], ["M9", 730.740, 16.000], ["M9", 730.740, 30.000], ["M9", 730.740, 34.000], ["M9", 730.740, 38.000], ["M9", 730.740, 42.000], ["M9", 730.740, 46.000], ["M9", 730.740, 60.000], ["M9", 730.740, 64.000], ["M9", 730.740, 68.000], ["M9", 730.740, 72.000], ["M9", 730.740, 76.000], ["M9", 730.740, 90.000], ["M9", 730.740, 94.000], ["M9", 730.740, 98.000], ["M9", 730.740, 102.000], ["M9", 730.740, 106.000], ["M9", 730.740, 120.000], ["M9", 730.740, 124.000], ["M9", 730.740, 128.000], ["M9", 730.740, 132.000], ["M9", 730.740, 136.000], ["M9", 730.740, 150.000], ["M9", 730.740, 154.000], ["M9", 730.740, 158.000], ["M9", 730.740, 162.000], ["M9", 730.740, 166.000], ["M9", 730.740, 180.000], ["M9", 730.740, 184.000], ["M9", 730.740, 188.000], ["M9", 730.740, 192.000], ["M9", 730.740, 196.000], ["M9", 700.740, 0.000], ["M9", 700.740, 4.000], ["M9", 700.740, 8.000], ["M9", 700.740, 12.000], ["M9", 700.740, 16.000], ["M9", 700.740, 30.000], ["M9", 700.740, 34.000], ["M9", 700.740, 38.000], ["M9", 700.740, 42.000], ["M9", 700.740, 46.000], ["M9", 700.740, 60.000], ["M9", 700.740, 64.000], ["M9", 700.740, 68.000], ["M9", 700.740, 72.000], ["M9", 700.740, 76.000], ["M9", 700.740, 90.000], ["M9", 700.740, 94.000], ["M9", 700.740, 98.000], ["M9", 700.740, 102.000], ["M9", 700.740, 106.000], ["M9", 700.740, 120.000], ["M9", 700.740, 124.000], ["M9", 700.740, 128.000], ["M9", 700.740, 132.000], ["M9", 700.740, 136.000], ["M9", 700.740, 150.000], ["M9", 700.740, 154.000], ["M9", 700.740, 158.000], ["M9", 700.740, 162.000], ["M9", 700.740, 166.000], ["M9", 700.740, 180.000], ["M9", 700.740, 184.000], ["M9", 700.740, 188.000], ["M9", 700.740, 192.000], ["M9", 700.740, 196.000], ["M9", 670.740, 0.000], ["M9", 670.740, 4.000], ["M9", 670.740, 8.000], ["M9", 670.740, 12.000], ["M9", 670.740, 16.000], ["M9", 670.740, 30.000], ["M9", 670.740, 34.000], ["M9", 670.740, 38.000], ["M9", 670.740, 42.000], ["M9", 670.740, 46.000], ["M9", 670.740, 60.000], ["M9", 670.740, 64.000], ["M9", 670.740, 68.000], ["M9", 670.740, 72.000], ["M9", 670.740, 76.000], ["M9", 670.740, 90.000], ["M9", 670.740, 94.000], ["M9", 670.740, 98.000], ["M9", 670.740, 102.000], ["M9", 670.740, 106.000], ["M9", 670.740, 120.000], ["M9", 670.740, 124.000], ["M9", 670.740, 128.000], ["M9", 670.740, 132.000], ["M9", 670.740, 136.000], ["M9", 670.740, 150.000], ["M9", 670.740, 154.000], ["M9", 670.740, 158.000], ["M9", 670.740, 162.000], ["M9", 670.740, 166.000], ["M9", 670.740, 180.000], ["M9", 670.740, 184.000], ["M9", 670.740, 188.000], ["M9", 670.740, 192.000], ["M9", 670.740, 196.000], ["M9", 640.740, 0.000], ["M9", 640.740, 4.000], ["M9", 640.740, 8.000], ["M9", 640.740, 12.000], ["M9", 640.740, 16.000], ["M9", 640.740, 30.000], ["M9", 640.740, 34.000], ["M9", 640.740, 38.000], ["M9", 640.740, 42.000], ["M9", 640.740, 46.000], ["M9", 640.740, 60.000], ["M9", 640.740, 64.000], ["M9", 640.740, 68.000], ["M9", 640.740, 72.000], ["M9", 640.740, 76.000], ["M9", 640.740, 90.000], ["M9", 640.740, 94.000], ["M9", 640.740, 98.000], ["M9", 640.740, 102.000], ["M9", 640.740, 106.000], ["M9", 640.740, 120.000], ["M9", 640.740, 124.000], ["M9", 640.740, 128.000], ["M9", 640.740, 132.000], ["M9", 640.740, 136.000], ["M9", 640.740, 150.000], ["M9", 640.740, 154.000], ["M9", 640.740, 158.000], ["M9", 640.740, 162.000], ["M9", 640.740, 166.000], ["M9", 640.740, 180.000], ["M9", 640.740, 184.000], ["M9", 640.740, 188.000], ["M9", 640.740, 192.000], ["M9", 640.740, 196.000], ["M9", 610.740, 0.000], ["M9", 610.740, 4.000], ["M9", 610.740, 8.000], ["M9", 610.740, 12.000], ["M9", 610.740, 16.000], ["M9", 610.740, 30.000], ["M9", 610.740, 34.000], ["M9", 610.740, 38.000], ["M9", 610.740, 42.000], ["M9", 610.740, 46.000], ["M9", 610.740, 60.000], ["M9", 610.740, 64.000], ["M9", 610.740, 68.000], ["M9", 610.740, 72.000], ["M9", 610.740, 76.000], ["M9", 610.740, 90.000], ["M9", 610.740, 94.000], ["M9", 610.740, 98.000], ["M9", 610.740, 102.000], ["M9", 610.740, 106.000], ["M9", 610.740, 120.000], ["M9", 610.740, 124.000], ["M9", 610.740, 128.000], ["M9", 610.740, 132.000], ["M9", 610.740, 136.000], ["M9", 610.740, 150.000], ["M9", 610.740, 154.000], ["M9", 610.740, 158.000], ["M9", 610.740, 162.000], ["M9", 610.740, 166.000], ["M9", 610.740, 180.000], ["M9", 610.740, 184.000], ["M9", 610.740, 188.000], ["M9", 610.740, 192.000], ["M9", 610.740, 196.000], ["M9", 580.740, 0.000], ["M9", 580.740, 4.000], ["M9", 580.740, 8.000], ["M9", 580.740, 12.000], ["M9", 580.740, 16.000], ["M9", 580.740, 30.000], ["M9", 580.740, 34.000], ["M9", 580.740, 38.000], ["M9", 580.740, 42.000], ["M9", 580.740, 46.000], ["M9", 580.740, 60.000], ["M9", 580.740, 64.000], ["M9", 580.740, 68.000], ["M9", 580.740, 72.000], ["M9", 580.740, 76.000], ["M9", 580.740, 90.000], ["M9", 580.740, 94.000], ["M9", 580.740, 98.000], ["M9", 580.740, 102.000], ["M9", 580.740, 106.000], ["M9", 580.740, 120.000], ["M9", 580.740, 124.000], ["M9", 580.740, 128.000], ["M9", 580.740, 132.000], ["M9", 580.740, 136.000], ["M9", 580.740, 150.000], ["M9", 580.740, 154.000], ["M9", 580.740, 158.000], ["M9", 580.740, 162.000], ["M9", 580.740, 166.000], ["M9", 580.740, 180.000], ["M9", 580.740, 184.000], ["M9", 580.740, 188.000], ["M9", 580.740, 192.000], ["M9", 580.740, 196.000], ["M9", 550.740, 0.000], ["M9", 550.740, 4.000], ["M9", 550.740, 8.000], ["M9", 550.740, 12.000], ["M9", 550.740, 16.000], ["M9", 550.740, 30.000], ["M9", 550.740, 34.000], ["M9", 550.740, 38.000], ["M9", 550.740, 42.000], ["M9", 550.740, 46.000], ["M9", 550.740, 60.000], ["M9", 550.740, 64.000], ["M9", 550.740, 68.000], ["M9", 550.740, 72.000], ["M9", 550.740, 76.000], ["M9", 550.740, 90.000], ["M9", 550.740, 94.000], ["M9", 550.740, 98.000], ["M9", 550.740, 102.000], ["M9", 550.740, 106.000], ["M9", 550.740, 120.000], ["M9", 550.740, 124.000], ["M9", 550.740, 128.000], ["M9", 550.740, 132.000], ["M9", 550.740, 136.000], ["M9", 550.740, 150.000], ["M9", 550.740, 154.000], ["M9", 550.740, 158.000], ["M9", 550.740, 162.000], ["M9", 550.740, 166.000], ["M9", 550.740, 180.000], ["M9", 550.740, 184.000], ["M9", 550.740, 188.000], ["M9", 550.740, 192.000], ["M9", 550.740, 196.000], ["M9", 520.740, 0.000], ["M9", 520.740, 4.000], ["M9", 520.740, 8.000], ["M9", 520.740, 12.000], ["M9", 520.740, 16.000], ["M9", 520.740, 30.000], ["M9", 520.740, 34.000], ["M9", 520.740, 38.000], ["M9", 520.740, 42.000], ["M9", 520.740, 46.000], ["M9", 520.740, 60.000], ["M9", 520.740, 64.000], ["M9", 520.740, 68.000], ["M9", 520.740, 72.000], ["M9", 520.740, 76.000], ["M9", 520.740, 90.000], ["M9", 520.740, 94.000], ["M9", 520.740, 98.000], ["M9", 520.740, 102.000], ["M9", 520.740, 106.000], ["M9", 520.740, 120.000], ["M9", 520.740, 124.000], ["M9", 520.740, 128.000], ["M9", 520.740, 132.000], ["M9", 520.740, 136.000], ["M9", 520.740, 150.000], ["M9", 520.740, 154.000], ["M9", 520.740, 158.000], ["M9", 520.740, 162.000], ["M9", 520.740, 166.000], ["M9", 520.740, 180.000], ["M9", 520.740, 184.000], ["M9", 520.740, 188.000], ["M9", 520.740, 192.000], ["M9", 520.740, 196.000], ["M9", 490.740, 0.000], ["M9", 490.740, 4.000], ["M9", 490.740, 8.000], ["M9", 490.740, 12.000], ["M9", 490.740, 16.000], ["M9", 490.740, 30.000], ["M9", 490.740, 34.000], ["M9", 490.740, 38.000], ["M9", 490.740, 42.000], ["M9", 490.740, 46.000], ["M9", 490.740, 60.000], ["M9", 490.740, 64.000], ["M9", 490.740, 68.000], ["M9", 490.740, 72.000], ["M9", 490.740, 76.000], ["M9", 490.740, 90.000], ["M9", 490.740, 94.000], ["M9", 490.740, 98.000], ["M9", 490.740, 102.000], ["M9", 490.740, 106.000], ["M9", 490.740, 120.000], ["M9", 490.740, 124.000], ["M9", 490.740, 128.000], ["M9", 490.740, 132.000], ["M9", 490.740, 136.000], ["M9", 490.740, 150.000], ["M9", 490.740, 154.000], ["M9", 490.740, 158.000], ["M9", 490.740, 162.000], ["M9", 490.740, 166.000], ["M9", 490.740, 180.000], ["M9", 490.740, 184.000], ["M9", 490.740, 188.000], ["M9", 490.740, 192.000], ["M9", 490.740, 196.000], ["M9", 460.740, 0.000], ["M9", 460.740, 4.000], ["M9", 460.740, 8.000], ["M9", 460.740, 12.000], ["M9", 460.740, 16.000], ["M9", 460.740, 30.000], ["M9", 460.740, 34.000], ["M9", 460.740, 38.000], ["M9", 460.740, 42.000], ["M9", 460.740, 46.000], ["M9", 460.740, 60.000], ["M9", 460.740, 64.000], ["M9", 460.740, 68.000], ["M9", 460.740, 72.000], ["M9", 460.740, 76.000], ["M9", 460.740, 90.000], ["M9", 460.740, 94.000], ["M9", 460.740, 98.000], ["M9", 460.740, 102.000], ["M9", 460.740, 106.000], ["M9", 460.740, 120.000], ["M9", 460.740, 124.000], ["M9", 460.740, 128.000], ["M9", 460.740, 132.000], ["M9", 460.740, 136.000], ["M9", 460.740, 150.000], ["M9", 460.740, 154.000], ["M9", 460.740, 158.000], ["M9", 460.740, 162.000], ["M9", 460.740, 166.000], ["M9", 460.740, 180.000], ["M9", 460.740, 184.000], ["M9", 460.740, 188.000], ["M9", 460.740, 192.000], ["M9", 460.740, 196.000], ["M9", 430.740, 0.000], ["M9", 430.740, 4.000], ["M9", 430.740, 8.000], ["M9", 430.740, 12.000], ["M9", 430.740, 16.000], ["M9", 430.740, 30.000], ["M9", 430.740, 34.000], ["M9", 430.740, 38.000], ["M9", 430.740, 42.000], ["M9", 430.740, 46.000], ["M9", 430.740, 60.000], ["M9", 430.740, 64.000], ["M9", 430.740, 68.000], ["M9", 430.740, 72.000], ["M9", 430.740, 76.000], ["M9", 430.740, 90.000], ["M9", 430.740, 94.000], ["M9", 430.740, 98.000], ["M9", 430.740, 102.000], ["M9", 430.740, 106.000], ["M9", 430.740, 120.000], ["M9", 430.740, 124.000], ["M9", 430.740, 128.000], ["M9", 430.740, 132.000], ["M9", 430.740, 136.000], ["M9", 430.740, 150.000], ["M9", 430.740, 154.000], ["M9", 430.740, 158.000], ["M9", 430.740, 162.000], ["M9", 430.740, 166.000], ["M9", 430.740, 180.000], ["M9", 430.740, 184.000], ["M9", 430.740, 188.000], ["M9", 430.740, 192.000], ["M9", 430.740, 196.000], ["M9", 400.740, 0.000], ["M9", 400.740, 4.000], ["M9", 400.740, 8.000], ["M9", 400.740, 12.000], ["M9", 400.740, 16.000], ["M9", 400.740, 30.000], ["M9", 400.740, 34.000], ["M9", 400.740, 38.000], ["M9", 400.740, 42.000], ["M9", 400.740, 46.000], ["M9", 400.740, 60.000], ["M9", 400.740, 64.000], ["M9", 400.740, 68.000], ["M9", 400.740, 72.000], ["M9", 400.740, 76.000], ["M9", 400.740, 90.000], ["M9", 400.740, 94.000], ["M9", 400.740, 98.000], ["M9", 400.740, 102.000], ["M9", 400.740, 106.000], ["M9", 400.740, 120.000], ["M9", 400.740, 124.000], ["M9", 400.740, 128.000], ["M9", 400.740, 132.000], ["M9", 400.740, 136.000], ["M9", 400.740, 150.000], ["M9", 400.740, 154.000], ["M9", 400.740, 158.000], ["M9", 400.740, 162.000], ["M9", 400.740, 166.000], ["M9", 400.740, 180.000], ["M9", 400.740, 184.000], ["M9", 400.740, 188.000], ["M9", 400.740, 192.000], ["M9", 400.740, 196.000], ["M9", 370.740, 0.000], ["M9", 370.740, 4.000], ["M9", 370.740, 8.000], ["M9", 370.740, 12.000], ["M9", 370.740, 16.000], ["M9", 370.740, 30.000], ["M9", 370.740, 34.000], ["M9", 370.740, 38.000], ["M9", 370.740, 42.000], ["M9", 370.740, 46.000], ["M9", 370.740, 60.000], ["M9", 370.740, 64.000], ["M9", 370.740, 68.000], ["M9", 370.740, 72.000], ["M9", 370.740, 76.000], ["M9", 370.740, 90.000], ["M9", 370.740, 94.000], ["M9", 370.740, 98.000], ["M9", 370.740, 102.000], ["M9", 370.740, 106.000], ["M9", 370.740, 120.000], ["M9", 370.740, 124.000], ["M9", 370.740, 128.000], ["M9", 370.740, 132.000], ["M9", 370.740, 136.000], ["M9", 370.740, 150.000], ["M9", 370.740, 154.000], ["M9", 370.740, 158.000], ["M9", 370.740, 162.000], ["M9", 370.740, 166.000], ["M9", 370.740, 180.000], ["M9", 370.740, 184.000], ["M9", 370.740, 188.000], ["M9", 370.740, 192.000], ["M9", 370.740, 196.000], ["M9", 340.740, 0.000], ["M9", 340.740, 4.000], ["M9", 340.740, 8.000], ["M9", 340.740, 12.000], ["M9", 340.740, 16.000], ["M9", 340.740, 30.000], ["M9", 340.740, 34.000], ["M9", 340.740, 38.000], ["M9", 340.740, 42.000], ["M9", 340.740, 46.000], ["M9", 340.740, 60.000], ["M9", 340.740, 64.000], ["M9", 340.740, 68.000], ["M9", 340.740, 72.000], ["M9", 340.740, 76.000], ["M9", 340.740, 90.000], ["M9", 340.740, 94.000], ["M9", 340.740, 98.000], ["M9", 340.740, 102.000], ["M9", 340.740, 106.000], ["M9", 340.740, 120.000], ["M9", 340.740, 124.000], ["M9", 340.740, 128.000], ["M9", 340.740, 132.000], ["M9", 340.740, 136.000], ["M9", 340.740, 150.000], ["M9", 340.740, 154.000], ["M9", 340.740, 158.000], ["M9", 340.740, 162.000], ["M9", 340.740, 166.000], ["M9", 340.740, 180.000], ["M9", 340.740, 184.000], ["M9", 340.740, 188.000], ["M9", 340.740, 192.000], ["M9", 340.740, 196.000], ["M9", 310.740, 0.000], ["M9", 310.740, 4.000], ["M9", 310.740, 8.000], ["M9", 310.740, 12.000], ["M9", 310.740, 16.000], ["M9", 310.740, 30.000], ["M9", 310.740, 34.000], ["M9", 310.740, 38.000], ["M9", 310.740, 42.000], ["M9", 310.740, 46.000], ["M9", 310.740, 60.000], ["M9", 310.740, 64.000], ["M9", 310.740, 68.000], ["M9", 310.740, 72.000], ["M9", 310.740, 76.000], ["M9", 310.740, 90.000], ["M9", 310.740, 94.000], ["M9", 310.740, 98.000], ["M9", 310.740, 102.000], ["M9", 310.740, 106.000], ["M9", 310.740, 120.000], ["M9", 310.740, 124.000], ["M9", 310.740, 128.000], ["M9", 310.740, 132.000], ["M9", 310.740, 136.000], ["M9", 310.740, 150.000], ["M9", 310.740, 154.000], ["M9", 310.740, 158.000], ["M9", 310.740, 162.000], ["M9", 310.740, 166.000], ["M9", 310.740, 180.000], ["M9", 310.740, 184.000], ["M9", 310.740, 188.000], ["M9", 310.740, 192.000], ["M9", 310.740, 196.000], ["M9", 280.740, 0.000], ["M9", 280.740, 4.000], ["M9", 280.740, 8.000], ["M9", 280.740, 12.000], ["M9", 280.740, 16.000], ["M9", 280.740, 30.000], ["M9", 280.740, 34.000], ["M9", 280.740, 38.000], ["M9", 280.740, 42.000], ["M9", 280.740, 46.000], ["M9", 280.740, 60.000], ["M9", 280.740, 64.000], ["M9", 280.740, 68.000], ["M9", 280.740, 72.000], ["M9", 280.740, 76.000], ["M9", 280.740, 90.000], ["M9", 280.740, 94.000], ["M9", 280.740, 98.000], ["M9", 280.740, 102.000], ["M9", 280.740, 106.000], ["M9", 280.740, 120.000], ["M9", 280.740, 124.000], ["M9", 280.740, 128.000], ["M9", 280.740, 132.000], ["M9", 280.740, 136.000], ["M9", 280.740, 150.000], ["M9", 280.740, 154.000], ["M9", 280.740, 158.000], ["M9", 280.740, 162.000], ["M9", 280.740, 166.000], ["M9", 280.740, 180.000], ["M9", 280.740, 184.000], ["M9", 280.740, 188.000], ["M9", 280.740, 192.000], ["M9", 280.740, 196.000], ["M9", 250.740, 0.000], ["M9", 250.740, 4.000], ["M9", 250.740, 8.000], ["M9", 250.740, 12.000], ["M9", 250.740, 16.000], ["M9", 250.740, 30.000], ["M9", 250.740, 34.000], ["M9", 250.740, 38.000], ["M9", 250.740, 42.000], ["M9", 250.740, 46.000], ["M9", 250.740, 60.000], ["M9", 250.740, 64.000], ["M9", 250.740, 68.000], ["M9", 250.740, 72.000], ["M9", 250.740, 76.000], ["M9", 250.740, 90.000], ["M9", 250.740, 94.000], ["M9", 250.740, 98.000], ["M9", 250.740, 102.000], ["M9", 250.740, 106.000], ["M9", 250.740, 120.000], ["M9", 250.740, 124.000], ["M9", 250.740, 128.000], ["M9", 250.740, 132.000], ["M9", 250.740, 136.000], ["M9", 250.740, 150.000], ["M9", 250.740, 154.000], ["M9", 250.740, 158.000], ["M9", 250.740, 162.000], ["M9", 250.740, 166.000], ["M9", 250.740, 180.000], ["M9", 250.740, 184.000], ["M9", 250.740, 188.000], ["M9", 250.740, 192.000], ["M9", 250.740, 196.000], ["M9", 220.740, 0.000], ["M9", 220.740, 4.000], ["M9", 220.740, 8.000], ["M9", 220.740, 12.000], ["M9", 220.740, 16.000], ["M9", 220.740, 30.000], ["M9", 220.740, 34.000], ["M9", 220.740, 38.000], ["M9", 220.740, 42.000], ["M9", 220.740, 46.000], ["M9", 220.740, 60.000], ["M9", 220.740, 64.000], ["M9", 220.740, 68.000], ["M9", 220.740, 72.000], ["M9", 220.740, 76.000], ["M9", 220.740, 90.000], ["M9", 220.740, 94.000], ["M9", 220.740, 98.000], ["M9", 220.740, 102.000], ["M9", 220.740, 106.000], ["M9", 220.740, 120.000], ["M9", 220.740, 124.000], ["M9", 220.740, 128.000], ["M9", 220.740, 132.000], ["M9", 220.740, 136.000], ["M9", 220.740, 150.000], ["M9", 220.740, 154.000], ["M9", 220.740, 158.000], ["M9", 220.740, 162.000], ["M9", 220.740, 166.000], ["M9", 220.740, 180.000], ["M9", 220.740, 184.000], ["M9", 220.740, 188.000], ["M9", 220.740, 192.000], ["M9", 220.740, 196.000], ["M9", 190.740, 0.000], ["M9", 190.740, 4.000], ["M9", 190.740, 8.000], ["M9", 190.740, 12.000], ["M9", 190.740, 16.000], ["M9", 190.740, 30.000], ["M9", 190.740, 34.000], ["M9", 190.740, 38.000], ["M9", 190.740, 42.000], ["M9", 190.740, 46.000], ["M9", 190.740, 60.000], ["M9", 190.740, 64.000], ["M9", 190.740, 68.000], ["M9", 190.740, 72.000], ["M9", 190.740, 76.000], ["M9", 190.740, 90.000], ["M9", 190.740, 94.000], ["M9", 190.740, 98.000], ["M9", 190.740, 102.000], ["M9", 190.740, 106.000], ["M9", 190.740, 120.000], ["M9", 190.740, 124.000], ["M9", 190.740, 128.000], ["M9", 190.740, 132.000], ["M9", 190.740, 136.000], ["M9", 190.740, 150.000], ["M9", 190.740, 154.000], ["M9", 190.740, 158.000], ["M9", 190.740, 162.000], ["M9", 190.740, 166.000], ["M9", 190.740, 180.000], ["M9", 190.740, 184.000], ["M9", 190.740, 188.000], ["M9", 190.740, 192.000], ["M9", 190.740, 196.000], ["M9", 160.740, 0.000], ["M9", 160.740, 4.000], ["M9", 160.740, 8.000], ["M9", 160.740, 12.000], ["M9", 160.740, 16.000], ["M9", 160.740, 30.000], ["M9", 160.740, 34.000], ["M9", 160.740, 38.000], ["M9", 160.740, 42.000], ["M9", 160.740, 46.000], ["M9", 160.740, 60.000], ["M9", 160.740, 64.000], ["M9", 160.740, 68.000], ["M9", 160.740, 72.000], ["M9", 160.740, 76.000], ["M9", 160.740, 90.000], ["M9", 160.740, 94.000], ["M9", 160.740, 98.000], ["M9", 160.740, 102.000], ["M9", 160.740, 106.000], ["M9", 160.740, 120.000], ["M9", 160.740, 124.000], ["M9", 160.740, 128.000], ["M9", 160.740, 132.000], ["M9", 160.740, 136.000], ["M9", 160.740, 150.000], ["M9", 160.740, 154.000], ["M9", 160.740, 158.000], ["M9", 160.740, 162.000], ["M9", 160.740, 166.000], ["M9", 160.740, 180.000], ["M9", 160.740, 184.000], ["M9", 160.740, 188.000], ["M9", 160.740, 192.000], ["M9", 160.740, 196.000], ["M9", 130.740, 0.000], ["M9", 130.740, 4.000], ["M9", 130.740, 8.000], ["M9", 130.740, 12.000], ["M9", 130.740, 16.000], ["M9", 130.740, 30.000], ["M9", 130.740, 34.000], ["M9", 130.740, 38.000], ["M9", 130.740, 42.000], ["M9", 130.740, 46.000], ["M9", 130.740, 60.000], ["M9", 130.740, 64.000], ["M9", 130.740, 68.000], ["M9", 130.740, 72.000], ["M9", 130.740, 76.000], ["M9", 130.740, 90.000], ["M9", 130.740, 94.000], ["M9", 130.740, 98.000], ["M9", 130.740, 102.000], ["M9", 130.740, 106.000], ["M9", 130.740, 120.000], ["M9", 130.740, 124.000], ["M9", 130.740, 128.000], ["M9", 130.740, 132.000], ["M9", 130.740, 136.000], ["M9", 130.740, 150.000], ["M9", 130.740, 154.000], ["M9", 130.740, 158.000], ["M9", 130.740, 162.000], ["M9", 130.740, 166.000], ["M9", 130.740, 180.000], ["M9", 130.740, 184.000], ["M9", 130.740, 188.000], ["M9", 130.740, 192.000], ["M9", 130.740, 196.000], ["M9", 100.740, 0.000], ["M9", 100.740, 4.000], ["M9", 100.740, 8.000], ["M9", 100.740, 12.000], ["M9", 100.740, 16.000], ["M9", 100.740, 30.000], ["M9", 100.740, 34.000], ["M9", 100.740, 38.000], ["M9", 100.740, 42.000], ["M9", 100.740, 46.000], ["M9", 100.740, 60.000], ["M9", 100.740, 64.000], ["M9", 100.740, 68.000], ["M9", 100.740, 72.000], ["M9", 100.740, 76.000], ["M9", 100.740, 90.000], ["M9", 100.740, 94.000], ["M9", 100.740, 98.000], ["M9", 100.740, 102.000], ["M9", 100.740, 106.000], ["M9", 100.740, 120.000], ["M9", 100.740, 124.000], ["M9", 100.740, 128.000], ["M9", 100.740, 132.000], ["M9", 100.740, 136.000], ["M9", 100.740, 150.000], ["M9", 100.740, 154.000], ["M9", 100.740, 158.000], ["M9", 100.740, 162.000], ["M9", 100.740, 166.000], ["M9", 100.740, 180.000], ["M9", 100.740, 184.000], ["M9", 100.740, 188.000], ["M9", 100.740, 192.000], ["M9", 100.740, 196.000], ["M9", 70.740, 0.000], ["M9", 70.740, 4.000], ["M9", 70.740, 8.000], ["M9", 70.740, 12.000], ["M9", 70.740, 16.000], ["M9", 70.740, 30.000], ["M9", 70.740, 34.000], ["M9", 70.740, 38.000], ["M9", 70.740, 42.000], ["M9", 70.740, 46.000], ["M9", 70.740, 60.000], ["M9", 70.740, 64.000], ["M9", 70.740, 68.000], ["M9", 70.740, 72.000], ["M9", 70.740, 76.000], ["M9", 70.740, 90.000], ["M9", 70.740, 94.000], ["M9", 70.740, 98.000], ["M9", 70.740, 102.000], ["M9", 70.740, 106.000], ["M9", 70.740, 120.000], ["M9", 70.740, 124.000], ["M9", 70.740, 128.000], ["M9", 70.740, 132.000], ["M9", 70.740, 136.000], ["M9", 70.740, 150.000], ["M9", 70.740, 154.000], ["M9", 70.740, 158.000], ["M9", 70.740, 162.000], ["M9", 70.740, 166.000], ["M9", 70.740, 180.000], ["M9", 70.740, 184.000], ["M9", 70.740, 188.000], ["M9", 70.740, 192.000], ["M9", 70.740, 196.000], ["M9", 40.740, 0.000], ["M9", 40.740, 4.000], ["M9", 40.740, 8.000], ["M9", 40.740, 12.000], ["M9", 40.740, 16.000], ["M9", 40.740, 30.000], ["M9", 40.740, 34.000], ["M9", 40.740, 38.000], ["M9", 40.740, 42.000], ["M9", 40.740, 46.000], ["M9", 40.740, 60.000], ["M9", 40.740, 64.000], ["M9", 40.740, 68.000], ["M9", 40.740, 72.000], ["M9", 40.740, 76.000], ["M9", 40.740, 90.000], ["M9", 40.740, 94.000], ["M9", 40.740, 98.000], ["M9", 40.740, 102.000], ["M9", 40.740, 106.000], ["M9", 40.740, 120.000], ["M9", 40.740, 124.000], ["M9", 40.740, 128.000], ["M9", 40.740, 132.000], ["M9", 40.740, 136.000], ["M9", 40.740, 150.000], ["M9", 40.740, 154.000], ["M9", 40.740, 158.000], ["M9", 40.740, 162.000], ["M9", 40.740, 166.000], ["M9", 40.740, 180.000], ["M9", 40.740, 184.000], ["M9", 40.740, 188.000], ["M9", 40.740, 192.000], ["M9", 40.740, 196.000], ["M9", 10.740, 0.000], ["M9", 10.740, 4.000], ["M9", 10.740, 8.000], ["M9", 10.740, 12.000], ["M9", 10.740, 16.000], ["M9", 10.740, 30.000], ["M9", 10.740, 34.000], ["M9", 10.740, 38.000], ["M9", 10.740, 42.000], ["M9", 10.740, 46.000], ["M9", 10.740, 60.000], ["M9", 10.740, 64.000], ["M9", 10.740, 68.000], ["M9", 10.740, 72.000], ["M9", 10.740, 76.000], ["M9", 10.740, 90.000], ["M9", 10.740, 94.000], ["M9", 10.740, 98.000], ["M9", 10.740, 102.000], ["M9", 10.740, 106.000], ["M9", 10.740, 120.000], ["M9", 10.740, 124.000], ["M9", 10.740, 128.000], ["M9", 10.740, 132.000], ["M9", 10.740, 136.000], ["M9", 10.740, 150.000], ["M9", 10.740, 154.000], ["M9", 10.740, 158.000], ["M9", 10.740, 162.000], ["M9", 10.740, 166.000], ["M9", 10.740, 180.000], ["M9", 10.740, 184.000], ["M9", 10.740, 188.000], ["M9", 10.740, 192.000], ["M9", 10.740, 196.000]]
