0300
