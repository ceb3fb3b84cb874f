bf4b7d911a9a7c1c2989149bd9e6591dcc93dfc1780fb88927a49af452ca038b  build/wue/final/wue.def
6ef8a9d0bc85d89645b7dbd9b6b6c06297ce700d8e945b273cedc3ef11329c82  build/wue/final/wue.v
