12
