5b0d69410faa390d782fb2548aa52d059e09951c572b5f73dc53b488939a1035  final.def
47c687a451a394d500e828d23d38afc3e84a4b3f0034d68f95cd16bae4388637  final.odb
fb1cf723c3b980331004dba330d7fff7b5f87fa0211bb5796dbe4e9bb1b7aba3  final.v
