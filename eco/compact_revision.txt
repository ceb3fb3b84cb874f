0301
