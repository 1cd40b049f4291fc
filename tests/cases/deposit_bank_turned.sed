/g_bank_row.\[0.\]\.g_bank.\[0.\]\.u_bank\.u_regfile\.u_macro fakeregfile_128x64 /s/) N ;$/) FN ;/
