module lze_engine ();
  fakeregfile_128x64 \u_win_lo.u_macro ( );
  fakeregfile_128x64 \u_win_hi.u_macro ( );
  fakeregfile_128x64 \u_lit0.u_macro ( );
  fakeregfile_128x64 \u_lit1.u_macro ( );
  fakeregfile_128x64 \u_lit2.u_macro ( );
  fakeregfile_128x64 \u_lit3.u_macro ( );
  fakeregfile_128x64 \u_lit4.u_macro ( );
  fakeregfile_128x64 \u_lit5.u_macro ( );
  fakeregfile_128x64 \u_oth0.u_macro ( );
  fakeregfile_128x64 \u_oth1.u_macro ( );
  fakeregfile_64x64 \u_slot0.u_macro ( );
  fakeregfile_64x64 \u_slot1.u_macro ( );
endmodule
