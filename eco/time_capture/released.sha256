aed8790a2c1a2ef1700451bb059dd7de9ae9dd0d89ea8801c5fa7e133d65ecdd  build/kearsarge_ccb/6_final.odb
