/if (!hresetn) begin/,/end else begin/{
  /error_first <= 1'b0;/d
}
