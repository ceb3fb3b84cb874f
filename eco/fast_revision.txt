0202
