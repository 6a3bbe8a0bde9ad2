74ff25e14b805dffdd745813337f71973fcf0fe58851f5ebfb953579cf1027f7  trf_top/9_final.def
a0f371aa9dcbe74f0b68799d78a4cd47393dc5156ee449c5970358eed18e150d  trf_top/trf_top.gds
