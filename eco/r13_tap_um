100
