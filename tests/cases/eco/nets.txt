touched
bus[1]
