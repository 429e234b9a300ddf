32f11686fce4c49efb4403a0800a9d4e3f4b41161530f43834a1a0ae284047b7 fpv_chain
50181f1e5c710a5f9794377d723e6b224faabf16c5e38773c32a1a3f35935e7a fpv_top
