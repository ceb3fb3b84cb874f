ab40885ee5423e8cf40584a7afec22e5e1572b3b6df6b8b0f249ff202ee8f12f  build/fast/final/wue.def
2265137300f80dd6b61c68434562dc7f5febb1b562fbb599e1ca79b3f7e990df  build/fast/final/wue.v
e1533f2fab0d34d7761dacbffac98e78bb09e976e4c5404f880e00c83670abf9  build/fast/synth/wue.v
